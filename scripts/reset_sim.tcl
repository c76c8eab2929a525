# RTL model for the reset simulation

yosys -import
set top $::env(RESET_SIM_TOP)
set output $::env(RESET_SIM_MODEL)
set files $::env(RESET_SIM_FILES)

# Read the cells and SRAMs as black boxes, since the simulation takes the kit's own models
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# Elaborate and turn processes into registers and multiplexers, without optimizing
read_slang --keep-hierarchy --top $top {*}$files
hierarchy -check -top $top
yosys proc

# Spell out the bitwise multiplexers, which write_verilog leaves as cells that Icarus does not know
bwmuxmap
bmuxmap
demuxmap
opt_clean
tee -q -o [file rootname $output].stat stat
write_verilog -noattr $output
