yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $::env(STDCELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib
set out $::env(STAGE_DIR)

# pads and srams as black boxes
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty -lib $stdcell_lib

read_slang -D SYNTHESIS --ignore-assertions --top $::env(DESIGN) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

foreach macro $::env(MACROS) {
  select -assert-min 1 t:$macro
}

# pads whose core side is unused yet (scan inputs before stitching) must stay
setattr -set keep 1 t:sg13g2_IOPad*

synth -top $::env(DESIGN) -flatten -run :fine
synth -top $::env(DESIGN) -flatten -run fine:check

chformal -remove
delete t:\$print

# register names survive mapping only if taken from their own wires
splitnets
yosys rename -wire
opt -purge

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
setundef -zero

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr

# delay-oriented mapping for the logic ahead of fragment_commit's registers, whose closing latency is the
# slowest logic path; the default script gave slow logic on this kit
select -set commit_registers w:u_core.u_fragment_commit.* %ci1 t:sg13g2_dfrbpq_1 %i
select -assert-min 1 @commit_registers w:u_core.u_fragment_commit.closed_count* %ci1 %i
select -set commit_logic @commit_registers %ci1 %cie* @commit_registers %d
select -assert-min 1000 @commit_logic
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -liberty $stdcell_lib {*}$dont_use -constr $out/abc.constr -D $::env(ABC_PERIOD_PS) @commit_logic

# area-oriented mapping for the rest, which has a nanosecond or more to spare before placement
abc -script "+strash;dch;amap;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -liberty $stdcell_lib {*}$dont_use -constr $out/abc.constr -D $::env(ABC_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o $out/check.rpt check
check -assert -mapped

tee -o $out/stat_all.rpt stat -liberty $stdcell_lib
select -set logic t:* t:sg13g2_buf_* %d t:sg13g2_tie* %d t:sg13g2_IOPad* %d t:RM_IHPSG13_* %d
tee -o $out/stat_logic.rpt stat -liberty $stdcell_lib @logic

write_verilog -noattr -noexpr -nohex -nodec $out/rockjumper.v
