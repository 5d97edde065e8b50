# Release 2.1's RTL at the 150 MHz grade, before any change

# Its pilot reads are single-cycle, so they are timed as such.
set single_cycle_reads 1
source constraints/demod_150_func.sdc
