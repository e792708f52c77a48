// Head beat register of one partition drop, loaded through its own clock gate.
// A pushed beat that the partition cannot take yet waits in the shared tail,
// and pending marks it until the head loads it from there. The hierarchy is
// kept so that synthesis does not merge the four copies, which are placed
// apart under their partitions.
(* keep_hierarchy *)
module eac_fill_head (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         push,
  input  logic [255:0] in_data,
  input  logic [255:0] tail_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] data,
  output logic         pending_next
);

  logic pending;
  logic head_clk;

  wire free = !out_valid || out_ready;
  wire load = free && (pending || push);

  assign pending_next = (pending || push) && !free;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      pending   <= 1'b0;
    end else begin
      out_valid <= load || (out_valid && !out_ready);
      pending   <= pending_next;
    end
  end

  // Head beat
  eac_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    data <= pending ? tail_data : in_data;
  end

endmodule
