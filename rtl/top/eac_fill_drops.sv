// Fill beat buffer shared by the four partition drops. The head beat is
// offered to every partition at once and stays until each has taken it; a
// partition that has taken it sees valid low until the next beat. The beats
// wait in a two-entry skid buffer, so the ready towards the fill streamer is a
// register and the partitions' readies end at the drop registers.
module eac_fill_drops (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic [3:0]   out_valid,
  input  logic [3:0]   out_ready,
  output logic [255:0] out_data
);

  logic       beat_valid;
  logic [3:0] taken;

  wire [3:0] transfer  = out_valid & out_ready;
  wire       all_taken = beat_valid && ((taken | transfer) == 4'hf);

  assign out_valid = {4{beat_valid}} & ~taken;

  eac_gated_skid #(
    .WIDTH (256)
  ) u_beats (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .out_valid   (beat_valid),
    .out_ready   (all_taken),
    .out_data    (out_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || all_taken) begin
      taken <= '0;
    end else begin
      taken <= taken | transfer;
    end
  end

endmodule
