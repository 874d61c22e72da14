# Functional mode of the 800 MHz grade

set core_period 1250
source [file join [file dirname [info script]] functional.sdc]
