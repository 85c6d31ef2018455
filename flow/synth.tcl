# Synthesis of psc_chip with Yosys (yosys -c flow/synth.tcl)
yosys -import

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Cells the mapper must not pick. The clock gates and sg13g2_dfrbp_2 are
# the platform's own list; pads and SRAMs come only from the RTL.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Black boxes
read_liberty -lib $stdcell_lib
read_liberty -lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty -lib $sram_lib/${macro}_slow_1p08V_125C.lib
}

# Sources
if {[info exists ::env(SYNTH_NETLIST)]} {
  read_verilog $::env(SYNTH_NETLIST)
} else {
  read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top psc_chip {*}[lsort [glob rtl/*.sv]]
}
hierarchy -check -top psc_chip

# Arrays to flip-flops before synth. Its own memory step widens arrays
# that are written whole (b_sample, queue_data) into a few wide words, and
# their flip-flops then lose the RTL's element names.
yosys proc
memory -nowiden

# Generic synthesis with the units kept apart
# Wide adders as Kogge-Stone prefix trees: Yosys's default carry chain
# gave near-ripple 38-bit adders of about 7 ns here, the prefix tree 3.4 ns
synth -top psc_chip -noabc -run :fine
techmap -map +/choices/kogge-stone.v -map +/techmap.v
synth -top psc_chip -noabc -run fine:
yosys rename -wire
opt -purge
techmap -map $platform/cells_latch.v
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
setundef -zero

# ABC maps with its default script at the core period. The platform's area
# script (dch, map, buffer) gave 98k cells where the design's size limit is
# 96k, and 1.46 mm2 against 1.23 mm2 here.
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -liberty $stdcell_lib {*}$dont_use_args -constr $out/abc.constr -D 11111
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Cells by unit, before flattening
tee -q -o $reports/synth_cells.txt stat -liberty $stdcell_lib -top psc_chip

# Flat netlist. Every cell gets a public name first, so that flattening
# prefixes it with its unit's instance path.
autoname
flatten
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
tee -q -o $reports/synth_check.txt check -assert -mapped
tee -q -a $reports/synth_cells.txt stat -liberty $stdcell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
