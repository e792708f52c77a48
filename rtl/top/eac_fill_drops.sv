// Fill beat buffer of the four partition drops. The beats wait in a two-entry
// skid buffer whose ready towards the fill streamer is a register, so the
// partitions' readies end here. The head entry is held in four copies, one
// placed beside each partition's fill pins, so that no register drives the
// whole spine. The head beat is offered to every partition at once and stays
// until each has taken it; a partition that has taken it sees valid low until
// the next beat.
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

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [255:0] tail_data;
  logic         tail_clk;
  logic [3:0]   taken;

  wire       beat_valid = (count != 2'd0);
  wire [3:0] transfer   = out_valid & out_ready;
  wire       push       = in_valid && in_ready;
  wire       pop        = beat_valid && ((taken | transfer) == 4'hf);

  assign out_valid = {4{beat_valid}} & ~taken;

  // Occupancy
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count    <= count_next;
      in_ready <= (count_next != 2'd2);
    end
  end

  // Head reloads from the tail when it drains a full buffer, else from the port
  wire         head_load = (pop && count == 2'd2) || (push && (count == 2'd0 || pop));
  wire         tail_load = push && (count == 2'd1) && !pop;
  wire [255:0] head_next = (count == 2'd2) ? tail_data : in_data;

  eac_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= in_data;
  end

  // Head copies, one for each drop
  for (genvar k = 0; k < 4; k++) begin : g_drop
    eac_fill_head u_head (
      .clk         (clk),
      .scan_enable (scan_enable),
      .load        (head_load),
      .next_data   (head_next),
      .data        (out_data[k])
    );
  end

  // Partitions that have taken the head beat
  always_ff @(posedge clk) begin
    if (!rst_n || pop) begin
      taken <= '0;
    end else begin
      taken <= taken | transfer;
    end
  end

endmodule
