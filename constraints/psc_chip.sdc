# Winnipeg-PSC constraints, read by the flow and sourced by the func and shift mode files

# The flow reads this file alone, with test_mode and scan_en free.
if {![info exists psc_mode]} {
  set psc_mode flow
}
set shift [expr {$psc_mode eq "shift"}]

# clocks
# In shift, test_mode makes both clock muxes pass clk_core, and the divider
# register in scanout shifts like any other flop, so only clk_core exists.
set core_period [expr {$shift ? 40.0 : 11.111}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
if {!$shift} {
  create_clock -name vid_clk -period 20.0 [get_ports vid_clk]
  create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
  # disp_clk is the divider register in scanout seen through its pad. It is
  # defined at the port alone: on the register output a generated clock
  # stops the tree builder, and no register inside runs on it.
  create_generated_clock -name disp_clk -source [get_ports clk_core] -divide_by 2 [get_ports disp_clk]
}

# uncertainty and propagation
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# board drive and 10 pF load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# electrical limits
set_max_fanout 8 [current_design]

# test ports
set test_budget [expr {0.3 * $core_period}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay -clock clk_core -min 0.0 $test_inputs
set_input_delay -clock clk_core -max $test_budget $test_inputs
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -max $test_budget [get_ports {scan_out[*]}]

# chip reset
# rst_n is asserted asynchronously and released through reset_sync in each
# domain (directly in test mode), so it is bounded from the pin and has no
# removal check.
set_max_delay 11.1 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# interrupt
# irq is a level that the host reads without a clock, so it is bounded from
# its register to the pin and has no hold check.
set_max_delay 11.1 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

set video_inputs [get_ports {vid_data[*] vid_valid vid_spoke_start}]
set display_outputs [get_ports {disp_data[*] disp_valid disp_line_start disp_frame_start}]
set spi_inputs [get_ports {spi_mosi spi_cs_n}]

if {!$shift} {
  # video port
  set_input_delay -clock vid_clk -min 1.0 $video_inputs
  set_input_delay -clock vid_clk -max 9.0 $video_inputs

  # display port
  set_output_delay -clock disp_clk -min -1.0 $display_outputs
  set_output_delay -clock disp_clk -max 10.0 $display_outputs

  # The output registers load only on the falling clk_core edge that follows
  # a rising disp_clk edge (the testbench asserts this phase). Setup runs from
  # that edge to the next disp_clk rise, 16.7 ns, and hold against the rise
  # before it.
  set_multicycle_path -setup 2 -start -fall_from [get_clocks clk_core] -to $display_outputs
  set_multicycle_path -hold 1 -start -fall_from [get_clocks clk_core] -to $display_outputs

  # SPI port
  # spi_cs_n high clears the frame logic asynchronously, so these delays also
  # time its release against the first rising spi_sck edge.
  set_input_delay -clock spi_sck -min 0.0 $spi_inputs
  set_input_delay -clock spi_sck -max 20.0 $spi_inputs
  set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]
  set_output_delay -clock spi_sck -max 20.0 [get_ports spi_miso]

  # clock domain crossings
  # Video to core: the handover and drop toggles through sync_bit, and the
  # spoke fields that they qualify. Bounded to one core period, no hold check.
  set_max_delay 11.1 -ignore_clock_latency -from [get_clocks vid_clk] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks vid_clk] -to [get_clocks clk_core]

  # Core to video: the grant and threshold toggles, the fields that they
  # qualify, and the video reset into reset_sync. Same bound, no hold check.
  set_max_delay 11.1 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks vid_clk]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks vid_clk]

  # SPI to core: the write toggle and the frame flag through sync_bit, and the
  # held address and data that the toggle qualifies. Same bound, no hold check.
  set_max_delay 11.1 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]

  # Core to SPI: read data and the armed flag, both held while a frame runs.
  # Same bound, no hold check.
  set_max_delay 11.1 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sck]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]
}

if {$psc_mode eq "flow"} {
  # With test_mode free, the clock muxes also pass clk_core to the video and
  # SPI flops, as in shift. These delays give the flow the shift-mode hold
  # check from the pins, where shift allows 0 ns.
  set shift_inputs [get_ports {vid_data[*] vid_valid vid_spoke_start spi_mosi spi_cs_n}]
  set_input_delay -clock clk_core -add_delay -min 0.0 $shift_inputs
  set_input_delay -clock clk_core -add_delay -max $test_budget $shift_inputs

  # Port paths that exist only through the test clock muxes: inputs launched
  # by vid_clk or spi_sck into flops that clk_core clocks, and spi_miso driven
  # from flops that clk_core clocks.
  set_false_path -from [get_clocks vid_clk] -through $video_inputs -to [get_clocks clk_core]
  set_false_path -from [get_clocks spi_sck] -through $spi_inputs -to [get_clocks clk_core]
  set_false_path -from [get_clocks clk_core] -to [get_ports spi_miso]

  # The reverse, a launch from clk_core at these pins into a flop that
  # spi_sck or vid_clk clocks, exists only in the flow's union of the modes:
  # in shift those flops run on clk_core, in func the pins are timed
  # against their own clocks. On r9 it was the only setup miss left at
  # global route (spi_cs_n into the SPI frame registers under the 11.1 ns
  # crossing bound, -0.775 ns).
  set_false_path -from [get_clocks clk_core] -through $spi_inputs -to [get_clocks spi_sck]
  set_false_path -from [get_clocks clk_core] -through $video_inputs -to [get_clocks vid_clk]

  # test_mode is a strap, set before the clocks start. Sign-off holds it by
  # case analysis, so its paths into the clock and reset muxes are not timed.
  set_false_path -from [get_ports test_mode]

  # scan_en changes only with the shift clock at 40 ns. The shift sign-off
  # mode times it to every scan enable pin, for setup and hold; the func
  # mode holds it at 0. Its setup at the functional period is left out
  # here, so that repair does not build the 11,000-load enable tree for
  # 90 MHz (the falling-edge display flops left it 2.2 ns); its hold stays
  # checked.
  set_false_path -setup -from [get_ports scan_en]

  # scan_in likewise feeds only the chain heads, which shift at 40 ns; the
  # head of one chain is a falling-edge display register, which left it
  # half a functional cycle here. Its hold stays checked.
  set_false_path -setup -from [get_ports {scan_in[*]}]

  # scan_out follows the chain ends only while test_mode is 1 (the flow
  # gates each with test_mode), so it switches only in shift, at 40 ns,
  # where the shift mode times it. Its setup at the functional period is
  # left out here; its hold stays checked.
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

if {$shift} {
  # functional ports in shift
  set shift_inputs [get_ports {vid_data[*] vid_valid vid_spoke_start spi_mosi spi_cs_n}]
  set shift_outputs [get_ports {disp_clk disp_data[*] disp_valid disp_line_start disp_frame_start spi_miso}]
  set_input_delay -clock clk_core -min 0.0 $shift_inputs
  set_input_delay -clock clk_core -max $test_budget $shift_inputs
  set_output_delay -clock clk_core -min 0.0 $shift_outputs
  set_output_delay -clock clk_core -max $test_budget $shift_outputs

  # The display registers launch on the falling clk_core edge, half a
  # shift period after the others, and only scan_out is strobed while the
  # chains shift. The display pins are left out of setup here; their hold
  # stays checked.
  set_false_path -setup -to $display_outputs
}
