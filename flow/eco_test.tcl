# The tester pulses clk and ring_clk together in capture and shift, so paths
# between them have hold checks there that the functional mode leaves out.
# Capture starts from the functional repair, shift from capture.
set mode $::env(ECO_MODE)
set previous [dict get {capture func shift capture} $mode]
set eco_input $::env(OBJECTS_DIR)/eco_$previous.odb
source $::env(FLOW_SCRIPTS)/eco_common.tcl

# PARASITICS
# The base database's extraction stands for the nets that the repairs left
# alone. Its SPEF names the buffers and nets that the repairs removed, each
# with a warning, so those warnings are held back while it is read.
read_base
suppress_message STA 1648
suppress_message STA 1650
read_corners base
unsuppress_message STA 1648
unsuppress_message STA 1650
set estimated [estimate_touched_nets]
puts "ECO $mode: $estimated nets changed since the base database, estimated"
read_mode $mode
eco_report "before $mode hold repair, $mode"

# SETUP AND RECOVERY REPAIR
# With test_mode set, the reset bypass takes rst_n straight to the registers'
# reset pins, and on run 18 its recovery checks at thirteen output packer
# registers missed the port budget by 0.36 ns in both test modes, which the
# functional mode does not see. Setup repair with this mode's constraints
# loaded sizes and buffers that path. Functional setup is timed again after
# routing. The margin here, ECO_TEST_SETUP_MARGIN, is larger than the
# functional one: on run 28 that reset path lost 0.30 ns between the last
# round's repair (+0.286 ns in capture on Steiner estimates) and sign-off
# (-0.009 ns recovery at macro_bist_en[10], capture and shift), through a
# chain of sg13g2_buf_2 fanout buffers each driving 130 to 300 fF of routed
# wire, and each round's functional repair added a level to that chain.
hold_resizer_to_steiner_trees
repair_timing -setup -setup_margin $::env(ECO_TEST_SETUP_MARGIN) -verbose
if {[eco_rebuffer_chains $mode] > 0} {
  repair_timing -setup -setup_margin $::env(ECO_TEST_SETUP_MARGIN) -skip_buffering -verbose
}
eco_legalise "$mode, after setup repair"
eco_report "after $mode setup repair, $mode"

# HOLD REPAIR
# Setup in this mode is kept by the resizer.
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_legalise "$mode, after hold repair"
eco_report "after $mode hold repair, $mode"

# DELAY CELLS AT ENDPOINTS
# Where repair_timing gives up (RSZ-0064), a delay cell goes in front of the
# endpoint itself, up to three in a row. On run 17's routed database one
# capture endpoint was left, the first stage of a synchroniser.
set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
set added 0
for {set round 0} {$round < 3} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1]
  if {[llength $paths] == 0} { break }
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set name "eco_hold_${mode}_$added"
    puts "ECO $mode: delay cell $name before [get_full_name $endpoint],\
 slack [format %.3f [get_property $path slack]] ns"
    insert_buffer -buffer_cell $delay_cell -load_pins $endpoint -buffer_name $name -net_name ${name}_net
    incr added
  }
  eco_legalise "$mode, after delay cells"
}
puts "ECO $mode: $added delay cells at endpoints"
eco_report "after $mode delay cells, $mode"

# SLEW
# The test modes time the reset bypass and the scan paths that the
# functional mode holds constant (run 21: 24 slew pins in capture where func
# left one).
size_slew_drivers $mode
eco_legalise "$mode, after driver sizing"
eco_report "after $mode driver sizing, $mode"

write_db $::env(OBJECTS_DIR)/eco_$mode.odb
