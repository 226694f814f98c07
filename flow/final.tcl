source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_stage 6_route

# GDS
# The memory macros are abstracts in this kit, so their cells stay empty in the stream.
write_gds -tech $kit/flow/asap7.lyt -cells $kit_gds -allow_empty {fakeram.*} $run/7_final.gds
write_stage 7_final
write_verilog $run/7_final.v
