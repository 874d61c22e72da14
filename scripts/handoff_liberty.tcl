# Liberty view of the final layout at one corner. Each corner needs a
# session of its own, because with both loaded the fast view gets the slow
# corner's clock-to-output delays.

source scripts/handoff_corner.tcl
set handoff $::env(HANDOFF)

read_sdc $handoff/work/dls_top_views.sdc
read_spef $handoff/dls_top.spef

set name dls_top_[string tolower $corner]
set lib_file $handoff/$name.lib
write_timing_model -library_name $name -cell_name dls_top $lib_file

# write_timing_model makes the supply ports plain inputs. They become
# supply pins, as in the kit's own views, with the corner's voltage.
set channel [open $lib_file]
set liberty [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $liberty -> voltage]} {
  error "handoff_liberty: $lib_file has no nominal voltage"
}
set voltage_map ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND}} continue
  set supply [$bterm getName]
  set level [expr {$use eq "POWER" ? $voltage : 0}]
  set type [expr {$use eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltage_map "  voltage_map ($supply, $level);\n"
  set pg_pin "pg_pin(\"$supply\") \{\n      pg_type : $type;\n      voltage_name : \"$supply\";\n    \}"
  if {![regsub "pin\\(\"$supply\"\\) \\{\[^\{\}\]*\\}" $liberty $pg_pin liberty]} {
    error "handoff_liberty: $lib_file has no pin $supply"
  }
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $liberty "\\1$voltage_map" liberty
set channel [open $lib_file w]
puts -nonewline $channel $liberty
close $channel
