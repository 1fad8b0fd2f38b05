yosys -import

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set design_json [setting DESIGN_JSON design.json]
set tech_dir [setting TECH_DIR build/tech]
set out [setting SYNTH_DIR build/synth]
set threads [setting SYNTH_THREADS 8]
file mkdir $out
source $tech_dir/tech.tcl
source flow/tech/dont_use.tcl

# DESIGN FILES
set fields [exec python3 -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"])
print(" ".join(design["files"]))
print(" ".join(design.get("inc") or []))
print(" ".join(design.get("defines") or []))
} $design_json]
lassign [split $fields \n] top files include_dirs defines

# Assertions are for simulation. The netlist would only carry them as
# unmapped check cells.
set slang_options [list --top $top -j $threads --ignore-assertions]
foreach dir $include_dirs { lappend slang_options -I $dir }
foreach define $defines { lappend slang_options -D $define }
if {[setting CLASSIFIER_MACS ""] ne ""} { lappend slang_options -G CLASSIFIER_MACS=$::env(CLASSIFIER_MACS) }

# KIT CELLS AND MEMORIES
# Read as black boxes, so that the RTL's wrappers can instantiate the ICG and
# the memories by name, and so that the mapped netlist can be checked.
foreach library $synthesis_liberty_files(SS) {
    read_liberty -lib $library
}
foreach library $macro_liberty_files {
    read_liberty -lib $library
}

# ELABORATION
read_slang {*}$slang_options {*}$files
hierarchy -check -top $top

# REGISTER ARRAYS
# Unpacked arrays come in as memories. They are mapped to flops word by word
# before any memory pass can widen them or pull their read registers in, so
# that every flop keeps the name of its array element.
memory_collect
memory_map

# GENERIC SYNTHESIS
# Yosys's synth script, written out so that every optimization keeps
# don't-care bits. Registers that hold a constant after their first load
# (the quarter numbers in the classifier's best indices) stay flops, since
# the RTL leaves them unknown until that load. No generic ABC pass and no
# adder map: ABC maps the whole design once, to the kit's gates, further
# down. Carry chains are built as Sklansky prefix trees, since ABC keeps most
# of the ripple form that it is given, and the classifier's 26-bit
# accumulate is the longest path of the core.
yosys proc
check
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
booth
alumacc
share
opt -keepdc
memory -nomap
opt_clean
techmap -map +/techmap.v -map +/choices/sklansky.v
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
hierarchy -check
check
opt_clean -purge

# INFERRED CLOCK GATES
# Registers behind an RTL clock_gate keep their enable as logic, so that no
# clock path passes two gates. The pass ties a gate's test enable to a
# constant, and each new gate's is joined to scan_en here instead.
select -set behind_gates {t:$_DFFE_*} w:clk_core w:clk_isp w:clk_reg %u %u {%co1:+[C]} %d
dffunmap -ce-only @behind_gates
select -set rtl_gates t:ICGx1_ASAP7_75t_R
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
tee -q -o $out/inferred_gates.txt select -list t:ICGx1_ASAP7_75t_R @rtl_gates %d
set channel [open $out/inferred_gates.txt]
set inferred_gates [split [string trim [read $channel]] \n]
close $channel
yosys cd $top
foreach gate $inferred_gates {
    connect -port [string range $gate [string length $top/] end] SE scan_en
}
yosys cd ..

# REGISTER NAMES
# Flops are named after the register bit they hold, which equivalence and the
# scan chain list rely on.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLOPS
set flop_liberty [lsearch -inline -glob $synthesis_liberty_files(SS) *SEQ_LVT_SS*]
dfflibmap -liberty $flop_liberty {*}[concat {*}[lmap cell $synthesis_dont_use_cells { list -dont_use $cell }]]
opt -undriven -purge

# GATE MAPPING
# The delay target leaves clock-to-output, setup, uncertainty and the
# synthesis margin out of the 943 ps period.
set abc_libraries {}
foreach library $synthesis_liberty_files(SS) {
    lappend abc_libraries -liberty $library
}
set channel [open $out/abc.constr w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.898"
close $channel
abc -D [setting ABC_DELAY_PS 600] -constr $out/abc.constr {*}$abc_libraries \
    {*}[concat {*}[lmap cell $synthesis_dont_use_cells { list -dont_use $cell }]]
opt_clean -purge

# ALWAYS-ON GATES
# ABC can prove an inferred gate's enable always high. Such a gate is taken
# out, because OpenSTA passes no clock edge through an ICG whose enable is
# held high and would leave its registers unclocked.
tee -q -o $out/gates.il dump t:ICGx1_ASAP7_75t_R
set channel [open $out/gates.il]
set always_on 0
foreach block [lrange [split [regsub -all {\n  cell } [read $channel] "\x01"] "\x01"] 1 end] {
    if {![regexp {connect \\ENA 1'1} $block]} continue
    regexp {^\S+ (\S+)} $block -> gate
    regexp {connect \\CLK (\S+)} $block -> clock
    regexp {connect \\GCLK (\S+)} $block -> gated
    yosys cd $top
    delete $gate
    connect -set $gated $clock
    yosys cd ..
    incr always_on
}
close $channel
opt_clean -purge
puts "always-on clock gates removed: $always_on"

# CONSTANTS AND ASSIGNS
# OpenROAD reads no assign statements, so port-to-port wires get a buffer.
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -noinit -mapped

# NETLIST AND REPORTS
write_verilog -noexpr -noattr -nohex -nodec $out/$top.v
tee -q -o $out/stat.txt stat
tee -q -o $out/area.txt stat {*}[concat {*}[lmap library [concat $synthesis_liberty_files(SS) $macro_liberty_files] { list -liberty $library }]]
tee -q -o $out/stat.json stat -json
exec python3 -c {
import json, re, sys
stat = json.load(open(sys.argv[1]))
cells = stat["design"]["num_cells_by_type"]
def kind(name):
    if re.match(r"(BUF|HB)", name): return "buffers"
    if re.match(r"TIE(HI|LO)", name): return "ties"
    if name.startswith("fakeram"): return "macros"
    if re.match(r"(DFF|SDF|DHL|DLL)", name): return "flops"
    if name.startswith("ICG"): return "clock gates"
    return "gates"
count = {}
for name, number in cells.items():
    count[kind(name)] = count.get(kind(name), 0) + number
total = sum(cells.values())
logic = total - count.get("buffers", 0) - count.get("ties", 0)
with open(sys.argv[2], "w") as report:
    report.write("logic_cells %d\n" % logic)
    report.write("synth_cells %d\n" % total)
    for name in ("gates", "flops", "clock gates", "macros", "buffers", "ties"):
        report.write("%s %d\n" % (name.replace(" ", "_"), count.get(name, 0)))
} $out/stat.json $out/cells.txt
puts [exec cat $out/cells.txt]
