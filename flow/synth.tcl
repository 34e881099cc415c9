# Synthesis of the block to a flat netlist on the slow-corner Liberty
yosys -import

set top $::env(TOP)
set out $::env(OUT_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Cells the mapper must not pick: clock gates stay as instantiated, delay cells are for hold repair
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1
              sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp sg13g2_sdf*} {
    lappend dont_use -dont_use $cell
}

# Libraries
read_liberty -lib $cell_lib
foreach macro $::env(MACROS) {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Elaboration
read_slang --keep-hierarchy --top $top -G GRAD_PLANES=$::env(GRAD_PLANES) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Assertions and prints are for simulation only
chformal -remove
delete t:\$print

# Generic synthesis, one module per instance
synth -top $top -noabc
opt -purge

# Registers take the name of the signal they drive
splitnets
yosys rename -wire t:*DFF*

# Mapping
dfflibmap -liberty $cell_lib {*}$dont_use
opt
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(FLOW_DIR)/abc.script -liberty $cell_lib {*}$dont_use -D $::env(CLK_PERIOD_PS) -constr $out/abc.constr
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Hierarchical view for the per-unit cell count
tee -o $out/synth_check.txt check -mapped
write_json $out/synth_hier.json

# Flat netlist. Mapped cells get public names first, so that flattening prefixes them with
# their instance path and timing reports show the unit of every gate.
yosys rename -enumerate
flatten
opt_clean -purge
tee -o $out/synth_stat.txt stat -liberty $cell_lib
write_json $out/synth_flat.json
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
