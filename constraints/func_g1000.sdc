# Functional mode of the 1,000 MHz grade

set core_period 1000
source [file join [file dirname [info script]] functional.sdc]
