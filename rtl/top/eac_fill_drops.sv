// Fill beat buffer of the four partition drops. Every beat from the fill
// streamer goes to each partition's head register, and to a shared tail
// register for the drops whose partition has not yet taken the beat before.
// Each drop decides its own load from its partition's ready and its own
// registered state, so no partition's ready reaches another drop. The
// streamer's ready is a register that is high only while no drop still waits
// on the tail, so a push never overwrites a beat that a drop needs.
module eac_fill_drops (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_enable,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [255:0]      in_data,
  output logic [3:0]        out_valid,
  input  logic [3:0]        out_ready,
  output logic [3:0][255:0] out_data
);

  logic [255:0] tail_data;
  logic         tail_clk;
  logic [3:0]   pending_next;

  wire push = in_valid && in_ready;

  // Tail
  eac_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= in_data;
  end

  // Drops
  for (genvar k = 0; k < 4; k++) begin : g_drop
    eac_fill_head u_head (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_enable  (scan_enable),
      .push         (push),
      .in_data      (in_data),
      .tail_data    (tail_data),
      .out_valid    (out_valid[k]),
      .out_ready    (out_ready[k]),
      .data         (out_data[k]),
      .pending_next (pending_next[k])
    );
  end

  // Streamer ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (pending_next == 4'h0);
    end
  end

endmodule
