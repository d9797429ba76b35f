# ---------------------------------------------------------------------------
# pau_func.sdc  Functional mode, core clock at 900 MHz
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period 1111  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# scan_en is held low in functional operation. The scan inputs keep their
# own setup and hold checks, so shift paths are still timed here.
set_case_analysis 0 [get_ports scan_en]
# test_mode is held low in functional operation. It only releases the reset
# synchronizers for scan shift.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# Mean arrival of clk, for the bound on rst_n. With several corners loaded,
# as in the flow, the slow corner's is taken.
if {[catch {mean_clock_arrival clk} core_latency]} {
    set core_latency [mean_clock_arrival clk slow]
}

# Ingress, west edge
set ingress_inputs [get_ports {req_valid[*] req_vertex[*] req_parent[*]}]
set_input_delay  {*}$core_clock -max 445 $ingress_inputs
set_input_delay  {*}$core_clock -min 0   $ingress_inputs
set_output_delay {*}$core_clock -max 555 [get_ports {req_ready[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {req_ready[*]}]

# Egress, east edge
set egress_outputs [get_ports {out_valid[*] out_vertex[*] out_parent[*]}]
set_output_delay {*}$core_clock -max 500 $egress_outputs
set_output_delay {*}$core_clock -min 0   $egress_outputs
set_input_delay  {*}$core_clock -max 555 [get_ports {out_ready[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {out_ready[*]}]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay  {*}$apb_clock -max 5000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# Resets and test controls, half the period of their clock
set core_controls [get_ports {rst_n test_mode scan_en}]
set_input_delay  {*}$core_clock -max 555.5 $core_controls
set_input_delay  {*}$core_clock -min 0     $core_controls
set_input_delay  {*}$apb_clock  -max 5000  [get_ports presetn]
set_input_delay  {*}$apb_clock  -min 0     [get_ports presetn]

# Chains 0 to 14 shift on clk, chain 15 on pclk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_clock -max 555.5 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0     $core_scan_inputs
set_output_delay {*}$core_clock -max 555.5 $core_scan_outputs
set_output_delay {*}$core_clock -min 0     $core_scan_outputs
set_input_delay  {*}$apb_clock  -max 5000  [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_clock  -min 0     [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock  -max 5000  [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock  -min 0     [get_ports {scan_out[15]}]

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------

# rst_n is asserted and released at any time and passes a two-stage
# synchronizer, so only its route to the first stage is bounded. Its input
# delay counts from the mean clock arrival, which OpenSTA keeps in the launch
# time even with -ignore_clock_latency, so the bound is a period after that
# arrival.
set_max_delay [expr {1111 + $core_latency}] -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists for an asynchronous reset.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous like rst_n and passes its own synchronizer on pclk.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# No hold relation exists for an asynchronous reset.
set_false_path -hold -from [get_ports presetn]

# ---------------------------------------------------------------------------
# Crossings between clk and pclk
# ---------------------------------------------------------------------------

# The bridge holds request, write, address and data through its four-phase
# handshake, and the core side samples the request through two flip-flops.
# One core period bounds the skew between the held bus and its request.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Held data and synchronizer inputs have no hold relation to the other clock.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The core holds acknowledge, error and read data until the bridge has seen
# the request fall, and the bridge samples the acknowledge through two
# flip-flops. The same bound applies.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Held data and synchronizer inputs have no hold relation to the other clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
