#!/bin/sh
# Run-time copy of the ASAP7 platform that offers RVT and LVT cells only
set -eu

kit_dir=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7
target_dir=${1:?usage: prepare_platform.sh TARGET_DIR}

rm -rf "$target_dir"
mkdir -p "$target_dir"

# SLVT and the SRAM-threshold cells are left out, so no later step can pick them
rsync -a \
  --exclude '*_SLVT_*' \
  --exclude '*_SL_*' \
  --exclude '*_SRAM_*' \
  --exclude 'cells_*_SL.v' \
  "$kit_dir/" "$target_dir/"

# RVT is named first, so flops, clock buffers, ties, taps and fill are RVT
sed -i 's/^export VT_LIST = .*/export VT_LIST = $(if $(strip $(ASAP7_USE_VT)), $(ASAP7_USE_VT), RVT LVT)/' \
  "$target_dir/config.mk"
cat >> "$target_dir/config.mk" <<'MAKE'

ifneq ($(PRIMARY_VT),RVT)
  $(error this platform copy needs RVT as the first threshold voltage, got $(VT_LIST))
endif
ifneq ($(filter-out RVT LVT,$(VT_LIST)),)
  $(error this platform copy offers RVT and LVT only, got $(VT_LIST))
endif
MAKE

# Checks on the copy
if find "$target_dir" -name '*SLVT*' -o -name '*_SL_*' -o -name '*_SL.v' | grep -q .; then
  echo "prepare_platform: SLVT files left in $target_dir" >&2
  exit 1
fi
if ! grep -q 'RVT LVT)$' "$target_dir/config.mk"; then
  echo "prepare_platform: default threshold voltages not set in $target_dir/config.mk" >&2
  exit 1
fi
echo "prepare_platform: $target_dir holds $(ls "$target_dir/lib/NLDM" | wc -l) Liberty files, RVT and LVT"
