#!/bin/sh
# Top trial synthesis with the partitions as black boxes

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/top-unit/synth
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
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

# Declare the partitions by their ports alone, as in the interface specification
echo "== partition black boxes"
slot_ports=""
for slot in 0 1 2 3; do
  slot_ports="$slot_ports
  output logic slot${slot}_valid, output logic [9:0] slot${slot}_contact, output logic [3:0] slot${slot}_index,
  output logic [11:0] slot${slot}_time, output logic [15:0] slot${slot}_logval, output logic [12:0] slot${slot}_var,
  output logic slot${slot}_noweight, input logic slot${slot}_ready,"
done
cat > partitions.sv <<SV
module cda_conditioner (
  input logic clk, input logic rst_n,
  input logic sample_valid, input logic [191:0] sample_data, output logic sample_ready,$slot_ports
  input logic cfg_req, input logic cfg_write, input logic [15:0] cfg_addr, input logic [31:0] cfg_wdata,
  output logic cfg_ack, output logic [31:0] cfg_rdata,
  input logic scan_enable, input logic [1:0] scan_in, output logic [1:0] scan_out
);
endmodule

module cda_lane (
  input logic clk, input logic rst_n,
  input logic slot_valid, input logic [9:0] slot_contact, input logic [3:0] slot_index,
  input logic [11:0] slot_time, input logic [15:0] slot_logval, input logic [12:0] slot_var,
  input logic slot_noweight, output logic slot_ready,
  output logic fit_valid, output logic [59:0] fit_data, input logic fit_ready,
  input logic cfg_req, input logic cfg_write, input logic [15:0] cfg_addr, input logic [31:0] cfg_wdata,
  output logic cfg_ack, output logic [31:0] cfg_rdata,
  input logic scan_enable, input logic [1:0] scan_in, output logic [1:0] scan_out
);
endmodule
SV

# Synthesize the top's own logic
echo "== yosys"
read_cells=""
abc_cells=""
for file in $cells; do
  read_cells="$read_cells read_liberty -lib $file;"
  abc_cells="$abc_cells -liberty $file"
done
yosys -l yosys.log -q -p "
  $read_cells
  read_slang --empty-blackboxes --top cda_top partitions.sv \
    $root/rtl/cda_sync.sv $root/rtl/cda_clock_gate.sv $root/rtl/cda_top_classifier.sv \
    $root/rtl/cda_top_fit_fifo.sv $root/rtl/cda_top_merger.sv $root/rtl/cda_top_sample_buffer.sv \
    $root/rtl/cda_top_class_counters.sv $root/rtl/cda_top_register_port.sv $root/rtl/cda_top_registers.sv \
    $root/rtl/cda_top.sv
  synth -top cda_top -flatten -booth
  dfflibmap -liberty SEQ.lib $dont_use
  abc -D 941 $abc_cells $dont_use
  hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
  opt_clean -purge
  tee -o stat.txt stat $abc_cells
  write_verilog -noattr -noexpr netlist.v
"
grep -E "cells$|Chip area|cda_lane|cda_conditioner|ICG|DFF" stat.txt

# Fail if a partition was synthesized instead of kept as a black box
for name in cda_conditioner cda_lane; do
  grep -q "$name" stat.txt || { echo "FAIL: $name is not a black box in the netlist"; exit 1; }
done

# Time the netlist at the SS corner without wires, each clock on its own. The libraries count time in
# ps and capacitance in fF.
echo "== sta"
cat > sta.tcl <<STA
foreach file {$cells} { read_liberty \$file }
read_verilog netlist.v
link_design cda_top
create_clock -name clk -period 941 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk
set_clock_uncertainty 28 [all_clocks]
set_input_delay 400 -clock clk [get_ports {sample_valid sample_data* result_ready}]
set_output_delay 470 -clock clk [get_ports {sample_ready result_valid result_data*}]
set_input_delay 5000 -clock reg_clk [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay 5000 -clock reg_clk [get_ports {reg_ack reg_rdata*}]
set_load 5 [all_outputs]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_worst_slack -max
report_tns
STA
sta -no_splash -exit sta.tcl > sta.txt 2>&1
grep -E "worst slack|^tns" sta.txt
