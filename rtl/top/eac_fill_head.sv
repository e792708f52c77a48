// Head beat register of one partition drop. The hierarchy is kept so that
// synthesis does not merge the four copies, which take the same inputs and
// are placed apart under their partitions. The load is a plain register
// enable rather than a clock gate: it follows every partition's ready and
// reaches the farthest copy late in the cycle, and a gate wants its enable
// before its own clock, some 200 ps ahead of the flops' (r29 record).
(* keep_hierarchy *)
module eac_fill_head (
  input  logic         clk,
  input  logic         load,
  input  logic [255:0] next_data,
  output logic [255:0] data
);

  always_ff @(posedge clk) begin
    if (load) begin
      data <= next_data;
    end
  end

endmodule
