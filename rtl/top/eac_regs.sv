// Register port and register file on reg_clk. A register file access
// completes two cycles after its request, and a core register is reached
// over a four-phase request/acknowledge handshake into clk, with the command
// held in a register. Either side starts only when it sees the other idle, so
// a reset of one side alone leaves the handshake idle. While the core is in
// reset a core access completes at once, with read data zero.
module eac_regs (
  // Register side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  // Bits 1:0 of the byte address are not decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_in_reset,
  input  logic        scan_en,
  output logic        core_start,
  output logic        core_clear,
  output logic [25:0] core_desc_base,
  output logic [15:0] core_desc_count,
  input  logic        core_busy,
  input  logic        core_desc_error,
  input  logic        core_axi_error,
  input  logic        core_merge_error,
  input  logic [31:0] core_desc_done,
  input  logic [31:0] core_desc_rejected,
  input  logic [31:0] core_beats_out,
  input  logic [31:0] core_blocks_out
);

  // Word addresses
  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_CTRL          = 10'h001;
  localparam logic [9:0] WORD_STATUS        = 10'h002;
  localparam logic [9:0] WORD_DESC_BASE     = 10'h003;
  localparam logic [9:0] WORD_DESC_COUNT    = 10'h004;
  localparam logic [9:0] WORD_DESC_DONE     = 10'h005;
  localparam logic [9:0] WORD_DESC_REJECTED = 10'h006;
  localparam logic [9:0] WORD_BEATS_OUT     = 10'h007;
  localparam logic [9:0] WORD_BLOCKS_OUT    = 10'h008;

  localparam logic [31:0] ID_VALUE          = 32'h1EAC_0100;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h0000_0008;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LOCAL,
    PORT_LAUNCH,
    PORT_WAIT
  } port_state_t;

  // Handshake and its command
  logic        request;
  logic        request_seen;
  logic        core_acknowledge;
  logic        acknowledge_seen;
  logic        core_reset_seen;
  logic [3:0]  command_word;
  logic        command_write;
  logic        command_start;
  logic        command_clear;
  logic [25:0] command_desc_base;
  logic [15:0] command_desc_count;
  logic [31:0] core_read_data;

  // The synchronizers have no reset, so that each side sees the other's true
  // level in the first cycle after a reset of its own.
  eac_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_seen)
  );

  eac_sync u_core_reset_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (core_in_reset),
    .sync_out (core_reset_seen)
  );

  eac_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_seen)
  );

  // Register side decode
  logic [9:0] word;
  logic       core_word;

  assign word = reg_addr[11:2];

  always_comb begin
    unique case (word)
      WORD_CTRL,
      WORD_STATUS,
      WORD_DESC_DONE,
      WORD_DESC_REJECTED,
      WORD_BEATS_OUT,
      WORD_BLOCKS_OUT: core_word = 1'b1;
      default:         core_word = 1'b0;
    endcase
  end

  // Port sequencing
  // reg_rst_n is asserted asynchronously, so it stays out of these terms and
  // acts only as the reset of the flops they feed. A term that contained it
  // could reach a request or acknowledge flop and miss the payload beside it
  // at the edge where the reset falls.
  port_state_t port_state;
  logic        take;
  logic        launch;
  logic        finish_local;
  logic        finish_remote;

  // reg_ack is high in the last cycle of the request it completes
  assign take = reg_req && !reg_ack && port_state == PORT_IDLE;

  assign launch = !core_reset_seen && !acknowledge_seen
               && ((take && core_word) || port_state == PORT_LAUNCH);

  assign finish_local  = port_state == PORT_LOCAL;
  assign finish_remote = port_state == PORT_WAIT && (acknowledge_seen || core_reset_seen);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
    end else begin
      unique case (port_state)
        PORT_IDLE: begin
          if (take) begin
            if (!core_word || core_reset_seen) begin
              port_state <= PORT_LOCAL;
            end else if (acknowledge_seen) begin
              port_state <= PORT_LAUNCH;
            end else begin
              port_state <= PORT_WAIT;
            end
          end
        end
        PORT_LAUNCH: begin
          if (core_reset_seen) begin
            port_state <= PORT_LOCAL;
          end else if (!acknowledge_seen) begin
            port_state <= PORT_WAIT;
          end
        end
        PORT_LOCAL: begin
          port_state <= PORT_IDLE;
        end
        PORT_WAIT: begin
          if (acknowledge_seen || core_reset_seen) begin
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (finish_remote) begin
        request <= 1'b0;
      end
      reg_ack <= finish_local || finish_remote;
    end
  end

  // Register file
  logic        desc_clk;
  logic [25:0] desc_base;
  logic [15:0] desc_count;
  logic        base_write;
  logic        count_write;

  assign base_write  = finish_local && reg_we && word == WORD_DESC_BASE;
  assign count_write = finish_local && reg_we && word == WORD_DESC_COUNT;

  eac_clock_gate u_desc_gate (
    .clk         (reg_clk),
    .enable      (base_write || count_write || !reg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (!reg_rst_n) begin
      desc_base  <= '0;
      desc_count <= '0;
    end else begin
      if (base_write) begin
        desc_base <= reg_wdata[31:6];
      end
      if (count_write) begin
        desc_count <= reg_wdata[15:0];
      end
    end
  end

  // Read data. A core word reaches the local path only while the core is in
  // reset, where STATUS shows CORE_RESET alone.
  logic [31:0] local_data;
  logic [31:0] remote_data;
  logic [31:0] read_data;

  always_comb begin
    unique case (word)
      WORD_ID:         local_data = ID_VALUE;
      WORD_DESC_BASE:  local_data = {desc_base, 6'b0};
      WORD_DESC_COUNT: local_data = {16'b0, desc_count};
      WORD_STATUS:     local_data = STATUS_CORE_RESET;
      default:         local_data = '0;
    endcase
  end

  always_comb begin
    if (!core_reset_seen) begin
      remote_data = core_read_data;
    end else if (command_word == WORD_STATUS[3:0]) begin
      remote_data = STATUS_CORE_RESET;
    end else begin
      remote_data = '0;
    end
  end

  // The data register has no reset, and reg_ack masks it at the port, so an
  // acknowledge taken at the edge where the reset falls has its whole data.
  always_ff @(posedge reg_clk) begin
    if (finish_local) begin
      read_data <= local_data;
    end else if (finish_remote) begin
      read_data <= remote_data;
    end else begin
      read_data <= '0;
    end
  end

  assign reg_rdata = reg_ack ? read_data : '0;

  // Command holding register. It has no reset and loads wherever a launch
  // could start with request low, in reset as well. After a launch the next
  // load is then at least two reg_clk cycles (8 ns) away, and the core takes
  // the command at most four clk cycles after request reaches its
  // synchronizer.
  logic command_clk;

  eac_clock_gate u_command_gate (
    .clk         (reg_clk),
    .enable      (launch && !request),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_word       <= word[3:0];
    command_write      <= reg_we;
    command_start      <= reg_wdata[0];
    command_clear      <= reg_wdata[1];
    command_desc_base  <= desc_base;
    command_desc_count <= desc_count;
  end

  // Core side handshake. After a core reset this side is armed only once it
  // has seen request low, so a request left over from before the reset is
  // never performed. The register side completes that one through
  // CORE_RESET.
  logic armed;
  logic perform;
  logic control_write;
  logic start_accept;

  assign perform       = armed && request_seen && !core_acknowledge;
  assign control_write = command_write && command_word == WORD_CTRL[3:0];
  assign start_accept  = perform && control_write && command_start
                      && command_desc_count != '0 && !core_busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed            <= 1'b0;
      core_acknowledge <= 1'b0;
      core_start       <= 1'b0;
      core_clear       <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (perform) begin
        core_acknowledge <= 1'b1;
      end else if (!request_seen) begin
        core_acknowledge <= 1'b0;
      end
      core_start <= start_accept;
      core_clear <= perform && control_write && command_clear;
    end
  end

  // Core read snapshot
  logic        read_clk;
  logic [31:0] core_read_value;

  always_comb begin
    unique case (command_word)
      WORD_STATUS[3:0]:        core_read_value = {27'b0, core_merge_error, 1'b0, core_axi_error,
                                                  core_desc_error, core_busy};
      WORD_DESC_DONE[3:0]:     core_read_value = core_desc_done;
      WORD_DESC_REJECTED[3:0]: core_read_value = core_desc_rejected;
      WORD_BEATS_OUT[3:0]:     core_read_value = core_beats_out;
      WORD_BLOCKS_OUT[3:0]:    core_read_value = core_blocks_out;
      default:                 core_read_value = '0;
    endcase
  end

  eac_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (perform && !command_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_read_data <= core_read_value;
  end

  // Descriptor list taken at START
  logic start_clk;

  eac_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_accept),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    core_desc_base  <= command_desc_base;
    core_desc_count <= command_desc_count;
  end

endmodule
