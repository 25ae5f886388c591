// Synchronous reset tree with one leaf a unit, and the memory clearing sweep.
module reset_tree (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       rst_n,
  output logic       rst_first,
  output logic       rst_port,
  output logic       rst_region,
  output logic       rst_update,
  output logic       rst_bank,
  output logic       rst_walker,
  output logic       rst_filter,
  output logic       rst_queue,
  output logic       rst_config,
  output logic       init_active,
  output logic [7:0] init_row
);

  logic rst_middle;
  logic rst_sweep;
  logic sweep_clk;

  // TREE
  always_ff @(posedge clk) begin
    rst_first <= !rst_n;
    rst_middle <= rst_first;
    rst_port <= rst_middle;
    rst_region <= rst_middle;
    rst_update <= rst_middle;
    rst_bank <= rst_middle;
    rst_walker <= rst_middle;
    rst_filter <= rst_middle;
    rst_queue <= rst_middle;
    rst_config <= rst_middle;
    rst_sweep <= rst_middle;
  end

  // SWEEP
  // The sweep starts at the edge where the leaves are released, so the
  // ports see no cycle between the end of reset and the start of the sweep.
  clock_gate u_sweep_gate (
    .clk(clk),
    .enable(rst_sweep | init_active),
    .test_enable(scan_en),
    .gated_clk(sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (rst_sweep) begin
      init_active <= !rst_middle;
      init_row <= 8'd0;
    end else begin
      init_active <= init_row != 8'd255;
      init_row <= init_row + 8'd1;
    end
  end

endmodule
