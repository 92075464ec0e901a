#!/bin/sh
# Conditioner trial synthesis and timing

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/cond-unit/synth
contacts=${CONTACTS_PER_LANE:-512}
abc_delay=${ABC_DELAY:-941}
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$build"
cd "$build"
export TMPDIR=/tmp

# Unpack the SS LVT libraries into the build area
echo "== libraries"
for group in SIMPLE AO OA INVBUF; do
  zcat "$lib"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz > $group.lib
done
cp "$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" SEQ.lib
cells="SIMPLE.lib AO.lib OA.lib INVBUF.lib SEQ.lib"
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*"

# Let abc buffer against a port driver and load. The libraries count time in ps and capacitance in fF.
printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 5.0\n' > abc.constr

# Synthesize with the macros and clock gates as black boxes
echo "== yosys, CONTACTS_PER_LANE=$contacts"
read_cells=""
abc_cells=""
for file in $cells; do
  read_cells="$read_cells read_liberty -lib $file;"
  abc_cells="$abc_cells -liberty $file"
done
yosys -l yosys_$contacts.log -q -p "
  $read_cells
  read_liberty -lib $lib/fakeram_256x64.lib
  read_slang -G CONTACTS_PER_LANE=$contacts --top cda_conditioner \
    $root/rtl/cda_clock_gate.sv $root/rtl/cda_table_ram.sv $root/rtl/cda_conditioner_log2.sv \
    $root/rtl/cda_conditioner_variance.sv $root/rtl/cda_conditioner_slot_fifo.sv \
    $root/rtl/cda_conditioner_input_fifo.sv $root/rtl/cda_conditioner_table_access.sv \
    $root/rtl/cda_conditioner_cfg.sv $root/rtl/cda_conditioner_slot.sv $root/rtl/cda_conditioner.sv
  synth -top cda_conditioner -flatten -booth
  dfflibmap -liberty SEQ.lib $dont_use
  abc -D $abc_delay -constr abc.constr $abc_cells $dont_use
  hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
  opt_clean -purge
  tee -o stat_$contacts.txt stat $abc_cells
  write_verilog -noattr -noexpr netlist_$contacts.v
"
grep -E "cells$|Chip area|fakeram|ICG|DFF" stat_$contacts.txt | head -20

# Time the netlist at the SS corner without wires
echo "== sta"
cat > sta_$contacts.tcl <<STA
foreach file {$cells} { read_liberty \$file }
read_liberty $lib/fakeram_256x64.lib
read_verilog netlist_$contacts.v
link_design cda_conditioner
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty 28 [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 5 [all_outputs]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout} -digits 3
report_worst_slack -max
report_tns
STA
sta -no_splash -exit sta_$contacts.tcl | tee sta_$contacts.txt | grep -E "worst slack|tns|slack \(" | head -20
