# SCAN FLOPS
# The swap runs on the synthesized database, before any constraints are read. It makes every flop
# anew, and the SDC's crossing exceptions would lose the flops that they name.
read_db $::env(RESULTS_DIR)/1_synth.odb
source flow/common/scan_swap.tcl
write_db $::env(RESULTS_DIR)/1_synth.odb
