// Merges the four partition pixel streams into four-pixel words and sends
// whole blocks to the compositor. A word is taken when every partition has a
// pixel waiting, and lane j gets the pixel of partition (j + r(y)) mod 4. Words
// go into two line buffers used in turn, one block each, and a block is sent
// in word order once it is complete in its buffer. A one-word skid register
// sits beside the pixel register, so the buffer reads are decided from
// registered state and pix_ready reaches only register enables. The unit also
// keeps BUSY, the output counters and the merge error.
module eac_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic             list_start,
  input  logic             list_active,
  input  logic             clear,
  output logic             busy,
  output logic             merge_error,
  output logic [31:0]      beats_out,
  output logic [31:0]      blocks_out,

  output logic             block_ready,
  input  logic             block_load,
  input  logic [2:0]       block_last_column,
  input  logic [7:0]       block_last_word,
  input  logic [1:0]       block_seq,

  input  logic [3:0]       part_valid,
  output logic [3:0]       part_ready,
  input  logic [3:0][39:0] part_data,

  output logic             pix_valid,
  input  logic             pix_ready,
  output logic [119:0]     pix_data,
  output logic [9:0]       pix_tag
);

  // Partition skids
  logic [3:0]       part_head_valid;
  logic [3:0][39:0] part_head;
  logic             merge;

  for (genvar k = 0; k < 4; k++) begin : g_skid
    eac_gated_skid #(
      .WIDTH (40)
    ) u_skid (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_enable (scan_enable),
      .in_valid    (part_valid[k]),
      .in_ready    (part_ready[k]),
      .in_data     (part_data[k]),
      .out_valid   (part_head_valid[k]),
      .out_ready   (merge),
      .out_data    (part_head[k])
    );
  end

  // Block information, in list order
  logic [12:0] info;
  logic        info_empty;
  logic        info_full;
  logic        info_pop;

  eac_fifo #(
    .WIDTH (13),
    .DEPTH (4)
  ) u_info (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (block_load),
    .push_data ({block_seq, block_last_word, block_last_column}),
    .full      (info_full),
    .pop       (info_pop),
    .pop_data  (info),
    .empty     (info_empty),
    // Only the flags are needed here
    /* verilator lint_off PINCONNECTEMPTY */
    .level     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign block_ready = !info_full;

  info_overflow: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(block_load && info_full)
  );

  wire [2:0] info_last_column = info[2:0];
  wire [7:0] info_last_word   = info[10:3];
  wire [1:0] info_seq         = info[12:11];

  // Merge
  logic [1:0]      buffer_full;
  logic [1:0][1:0] buffer_seq;
  logic [1:0][7:0] buffer_last_word;
  logic            merge_buffer;
  logic [2:0]      merge_column;
  logic [1:0]      merge_row;
  logic [7:0]      merge_word;

  assign merge = (part_head_valid == 4'hf) && !info_empty && !buffer_full[merge_buffer];

  wire       merge_last = (merge_word == info_last_word);
  wire [1:0] rotate     = {merge_row[0], merge_row[1]};
  assign     info_pop   = merge && merge_last;

  logic [3:0][29:0] pixel;
  logic [3:0][29:0] lane;

  for (genvar j = 0; j < 4; j++) begin : g_lane
    wire [1:0] source = 2'(j) + rotate;

    assign pixel[j] = part_head[j][29:0];
    assign lane[j]  = pixel[source];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_buffer <= 1'b0;
      merge_column <= '0;
      merge_row    <= '0;
      merge_word   <= '0;
    end else if (merge) begin
      if (merge_last) begin
        merge_buffer <= !merge_buffer;
        merge_column <= '0;
        merge_row    <= '0;
        merge_word   <= '0;
      end else begin
        merge_word <= merge_word + 8'd1;
        if (merge_column == info_last_column) begin
          merge_column <= '0;
          merge_row    <= merge_row + 2'd1;
        end else begin
          merge_column <= merge_column + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (info_pop) begin
      buffer_seq[merge_buffer]       <= info_seq;
      buffer_last_word[merge_buffer] <= info_last_word;
    end
  end

  // Tag check
  wire [9:0] tag0 = part_head[0][39:30];
  wire tags_agree = (part_head[1][39:30] == tag0) && (part_head[2][39:30] == tag0) &&
                    (part_head[3][39:30] == tag0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_error <= 1'b0;
    end else begin
      merge_error <= (merge_error && !clear) || (merge && !tags_agree);
    end
  end

  tags_match: assert property (
    @(posedge clk) disable iff (!rst_n)
    !merge || tags_agree
  );

  // Send
  // A word that cannot leave the SRAM outputs stays there: the buffer reads
  // the same address again each cycle until it moves, and nothing writes that
  // buffer before its last word has moved.
  logic       send_buffer;
  logic [7:0] send_word;
  logic       land_valid;
  logic       land_buffer;
  logic [7:0] land_word;
  logic [1:0] land_seq;
  logic       land_last;
  logic       skid_valid;
  logic       pix_last;

  // A landed word moves whenever the skid register is empty, since the pixel
  // register or the skid register can always take it. Keeping pix_ready out of
  // move keeps the port input off the SRAM pins.
  wire move      = land_valid && !skid_valid;
  wire read      = buffer_full[send_buffer] && (!land_valid || move);
  wire hold      = land_valid && !move;
  wire send_last = (send_word == buffer_last_word[send_buffer]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_buffer <= 1'b0;
      send_word   <= '0;
    end else if (read) begin
      if (send_last) begin
        send_buffer <= !send_buffer;
        send_word   <= '0;
      end else begin
        send_word <= send_word + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else if (read) begin
      land_valid <= 1'b1;
    end else if (move) begin
      land_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      land_buffer <= send_buffer;
      land_word   <= send_word;
      land_seq    <= buffer_seq[send_buffer];
      land_last   <= send_last;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_full[b] <= 1'b0;
      end else if (info_pop && merge_buffer == 1'(b)) begin
        buffer_full[b] <= 1'b1;
      end else if (move && land_last && land_buffer == 1'(b)) begin
        buffer_full[b] <= 1'b0;
      end
    end
  end

  // Line buffers
  // A buffer is written only while it is not full and read only while it is,
  // so its full flag selects the address.
  logic [1:0][127:0] line_word;

  for (genvar b = 0; b < 2; b++) begin : g_line
    wire write_here = merge && (merge_buffer == 1'(b));
    wire read_here  = read && (send_buffer == 1'(b));
    wire hold_here  = hold && (land_buffer == 1'(b));

    eac_sram_256x128 u_line (
      .clk          (clk),
      .chip_enable  (write_here || read_here || hold_here),
      .write_enable (write_here),
      .address      (!buffer_full[b] ? merge_word : read_here ? send_word : land_word),
      .write_data   ({8'd0, lane[3], lane[2], lane[1], lane[0]}),
      .read_data    (line_word[b])
    );
  end

  wire [119:0] land_pixels = land_buffer ? line_word[1][119:0] : line_word[0][119:0];

  // Pixel and skid registers
  // The pixel register drives the port. A word that moves while the port is
  // stalled goes to the skid register, and the skid register empties first.
  logic         skid_clk;
  logic [119:0] skid_data;
  logic [9:0]   skid_tag;
  logic         skid_last;

  wire out_free  = !pix_valid || pix_ready;
  wire skid_load = move && !out_free;

  eac_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= land_pixels;
    skid_tag  <= {land_seq, land_word};
    skid_last <= land_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (move) begin
      skid_valid <= 1'b1;
    end
  end

  logic pix_clk;

  wire pix_load = out_free && (skid_valid || land_valid);

  eac_clock_gate u_pix_gate (
    .clk         (clk),
    .enable      (pix_load),
    .test_enable (scan_enable),
    .gated_clk   (pix_clk)
  );

  always_ff @(posedge pix_clk) begin
    if (skid_valid) begin
      pix_data <= skid_data;
      pix_tag  <= skid_tag;
      pix_last <= skid_last;
    end else begin
      pix_data <= land_pixels;
      pix_tag  <= {land_seq, land_word};
      pix_last <= land_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else if (out_free) begin
      pix_valid <= skid_valid || land_valid;
    end
  end

  // Counters and BUSY
  // The counters follow the port a cycle late, which keeps pix_ready's load small.
  logic       sent;
  logic       sent_last;
  logic [3:0] blocks_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent      <= 1'b0;
      sent_last <= 1'b0;
    end else begin
      sent      <= pix_valid && pix_ready;
      sent_last <= pix_valid && pix_ready && pix_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || list_start) begin
      beats_out  <= '0;
      blocks_out <= '0;
    end else begin
      beats_out  <= beats_out + 32'(sent);
      blocks_out <= blocks_out + 32'(sent_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_pending <= '0;
    end else begin
      blocks_pending <= blocks_pending + 4'(block_load) - 4'(sent_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (list_start) begin
      busy <= 1'b1;
    end else if (!list_active && blocks_pending == 4'd0) begin
      busy <= 1'b0;
    end
  end

endmodule
