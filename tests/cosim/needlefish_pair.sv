// The RTL and a routed netlist run in lockstep behind the ports of the top.
module needlefish
  import needlefish_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   ev0_valid,
  output logic                   ev0_ready,
  input  logic [WORD_BITS-1:0]   ev0_data,
  input  logic                   ev1_valid,
  output logic                   ev1_ready,
  input  logic [WORD_BITS-1:0]   ev1_data,

  output logic                   req_valid,
  input  logic                   req_ready,
  output logic [WORD_BITS-1:0]   req_data,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int RELEASE_CYCLES = 4;   // edges with rst_n high before the first comparison
  localparam int MAX_REPORTS = 40;

  // RTL
  needlefish_rtl u_rtl (
    .clk(clk),
    .rst_n(rst_n),
    .ev0_valid(ev0_valid),
    .ev0_ready(ev0_ready),
    .ev0_data(ev0_data),
    .ev1_valid(ev1_valid),
    .ev1_ready(ev1_ready),
    .ev1_data(ev1_data),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // NETLIST
  logic                   netlist_ev0_ready;
  logic                   netlist_ev1_ready;
  logic                   netlist_req_valid;
  logic [WORD_BITS-1:0]   netlist_req_data;
  logic [SCAN_CHAINS-1:0] netlist_scan_out;

  needlefish_netlist u_netlist (
    .clk(clk),
    .rst_n(rst_n),
    .ev0_valid(ev0_valid),
    .ev0_ready(netlist_ev0_ready),
    .ev0_data(ev0_data),
    .ev1_valid(ev1_valid),
    .ev1_ready(netlist_ev1_ready),
    .ev1_data(ev1_data),
    .req_valid(netlist_req_valid),
    .req_ready(req_ready),
    .req_data(netlist_req_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(netlist_scan_out)
  );

  // HIT FLAGS
  // The scan flops of the netlist have only an inverted output.
  logic [1:0] rtl_hit;
  logic [1:0] netlist_hit;

  assign rtl_hit[0] = u_rtl.u_filter.filter_hit_q[0];
  assign rtl_hit[1] = u_rtl.u_filter.filter_hit_q[1];
  assign netlist_hit[0] = !u_netlist.\u_filter.filter_hit_q[0]$_DFF_P_ .QN;
  assign netlist_hit[1] = !u_netlist.\u_filter.filter_hit_q[1]$_DFF_P_ .QN;

  // COMPARISON
  int unsigned cycle = 0;
  int unsigned high_edges = 0;
  int unsigned compared_cycles = 0;
  int unsigned hit_cycles = 0;
  int unsigned mismatches = 0;

  // A bit that is unknown in the RTL matches either value of the netlist.
  function automatic void compare(string name, logic [WORD_BITS-1:0] rtl_value, logic [WORD_BITS-1:0] netlist_value,
                                  int width);
    bit differs = 0;
    for (int index = 0; index < width; index++)
      if (!$isunknown(rtl_value[index]) && netlist_value[index] !== rtl_value[index]) differs = 1;
    if (!differs) return;
    mismatches++;
    if (mismatches <= MAX_REPORTS) begin
      $display("ERROR cosim cycle %0d (%0.3f ns): %s rtl %0h netlist %0h", cycle, $realtime, name, rtl_value, netlist_value);
      $error("cosim: %s differs at cycle %0d", name, cycle);
    end
    if (mismatches == MAX_REPORTS) $display("ERROR cosim further mismatches are counted but not reported");
  endfunction

  // Every value is taken as the edge samples it, before either design updates.
  always @(posedge clk) begin
    cycle++;
    high_edges = $sampled(rst_n) === 1'b1 ? high_edges + 1 : 0;
    if (high_edges > RELEASE_CYCLES) begin
      compared_cycles++;
      if ($sampled(rtl_hit) != 2'b00) hit_cycles++;
      compare("u_filter.filter_hit_q[0]", WORD_BITS'($sampled(rtl_hit[0])), WORD_BITS'($sampled(netlist_hit[0])), 1);
      compare("u_filter.filter_hit_q[1]", WORD_BITS'($sampled(rtl_hit[1])), WORD_BITS'($sampled(netlist_hit[1])), 1);
      compare("ev0_ready", WORD_BITS'($sampled(ev0_ready)), WORD_BITS'($sampled(netlist_ev0_ready)), 1);
      compare("ev1_ready", WORD_BITS'($sampled(ev1_ready)), WORD_BITS'($sampled(netlist_ev1_ready)), 1);
      compare("req_valid", WORD_BITS'($sampled(req_valid)), WORD_BITS'($sampled(netlist_req_valid)), 1);
      compare("req_data", $sampled(req_data), $sampled(netlist_req_data), WORD_BITS);
    end
  end

  // FIGURES
  // A run in which neither flag was set shows nothing about them, so it fails.
  final begin
    $display("FIGURE cosim_cycles %0d", compared_cycles);
    $display("FIGURE cosim_filter_hits %0d", hit_cycles);
    $display("FIGURE cosim_mismatches %0d", mismatches);
    if (compared_cycles == 0 || hit_cycles == 0) begin
      $display("ERROR cosim %0d cycles compared, %0d with a filter hit flag set", compared_cycles, hit_cycles);
      $error("cosim: the run did not exercise the filter hit flags");
    end
  end

endmodule
