// Head beat register of one partition drop, loaded through its own clock gate.
// The hierarchy is kept so that synthesis does not merge the four copies, which
// take the same inputs and are placed apart under their partitions.
(* keep_hierarchy *)
module eac_fill_head (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         load,
  input  logic [255:0] next_data,
  output logic [255:0] data
);

  logic head_clk;

  eac_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    data <= next_data;
  end

endmodule
