# Murphi models of the slot protocol, checked with rumur (Debian package rumur)

BUILD ?= ../build/murphi
THREADS ?= 2
LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
RUMUR_FLAGS = --threads $(THREADS) --set-capacity 2000000000 --pack-state off
CFLAGS = -O2 -mcx16

# Constant overrides: $(call set,NAME,VALUE)
set = -e 's/^  $(1) : .*;/  $(1) : $(2);/'

MSG_RESET = $(call set,MAX_RESETS,1) $(call set,METADATA,true) \
	$(call set,RESTARTS_IN_OPERATION,true) $(call set,DETAILED,true) \
	$(call set,POCS,2) $(call set,PICTURES,2)

# $(1) model, $(2) run name, $(3) sed overrides, $(4) deadlock mode,
# $(5) empty for a run that must pass, else the error it must report
define check
	@mkdir -p $(BUILD)
	@sed -e '' $(3) $(1).m > $(BUILD)/$(2).m
	@$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $(4) --quiet -o $(BUILD)/$(2).c $(BUILD)/$(2).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(2) $(BUILD)/$(2).c -lpthread
	@cd $(BUILD) && start=$$(date +%s) && \
	{ timeout $(LIMIT) ./$(2) > $(2).log; rc=$$?; } && \
	seconds=$$(( $$(date +%s) - start )) && \
	states=$$(grep -E '[0-9]+ states, [0-9]+ rules fired' $(2).log | sed 's/^[[:space:]]*//') && \
	echo "$(2): exit $$rc in $$seconds s, $$states" && \
	if [ $$rc -eq 124 ]; then echo "$(2): FAIL, over $(LIMIT) s"; exit 1; fi && \
	if [ -z "$(5)" ]; then \
	  if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(2).log; then \
	    grep -A2 'error trace for' $(2).log; grep 'fired\.$$' $(2).log; \
	    echo "$(2): FAIL"; exit 1; \
	  fi; \
	  echo "$(2): PASS"; \
	else \
	  if [ $$rc -ne 1 ] || ! grep -q '$(5)' $(2).log; then \
	    echo "$(2): FAIL, the broken rule was not caught"; exit 1; \
	  fi; \
	  grep -o '$(5)' $(2).log | head -1; \
	  grep 'fired\.$$' $(2).log | grep -v '"no \|"restart beat\|"metadata restart beat\|"return-all word'; \
	  echo "$(2): PASS, counterexample found"; \
	fi
endef

.PHONY: model msg-depth0 msg-depth1 msg-reset msg-epoch pipe pipe-no-stale clean

model: msg-depth0 msg-depth1 msg-reset msg-epoch pipe pipe-no-stale

msg-depth0:
	$(call check,msg,msg_depth0,$(call set,REORDER_DEPTH,0),stuck,)

msg-depth1:
	$(call check,msg,msg_depth1,,stuck,)

msg-reset:
	$(call check,msg,msg_reset,$(MSG_RESET),stuck,)

msg-epoch:
	$(call check,msg,msg_epoch,$(call set,EPOCH_BIT,true),stuck,base pictures out of order)

pipe:
	$(call check,pipe,pipe,,off,)

pipe-no-stale:
	$(call check,pipe,pipe_no_stale,$(call set,STALE_WRITES,0),off,stale search result)

clean:
	rm -rf $(BUILD)
