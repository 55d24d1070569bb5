// ============================================================================
// ptw_cfg.sv : configuration packet decoder, registers and replies
// ============================================================================

module ptw_cfg
  import ptw_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  ready_rst_n,
  input  logic                                  scan_en,

  // Packet interface
  input  logic                                  cfg_in_valid,
  input  logic                                  cfg_in_last,
  input  logic [63:0]                           cfg_in_data,
  output logic                                  cfg_in_ready,
  output logic                                  cfg_out_valid,
  output logic                                  cfg_out_last,
  output logic [63:0]                           cfg_out_data,
  input  logic                                  cfg_out_ready,

  // Reset sweeps
  input  logic                                  ctx_sweep_done,
  input  logic [SLICES-1:0]                     slice_sweep_done,
  input  logic                                  fabric_up,
  output logic                                  open,

  // Acknowledgment registers
  output logic                                  enable_write,
  output logic                                  clear_write,
  output logic                                  error_clear_write,
  output logic [ACK_PORTS-1:0]                  write_data,
  input  logic                                  enable_refused,
  input  logic                                  clear_refused,
  input  logic [ACK_PORTS-1:0]                  port_enable,
  input  logic [ACK_PORTS-1:0]                  proto_error,
  input  logic [ACK_PORTS-1:0][ACK_COUNT_W-1:0] counts,

  // Context table
  output logic                                  ctx_write_valid,
  output logic [CTX_W-1:0]                      ctx_write_ctx,
  output logic [63:0]                           ctx_write_data,
  input  logic                                  ctx_write_done,
  output logic                                  ctx_lookup_valid,
  output logic [CTX_W-1:0]                      ctx_lookup_ctx,
  input  logic                                  ctx_lookup_done,
  input  logic [63:0]                           ctx_lookup_data,

  // Shootdown tracker
  output logic                                  sd_push,
  output logic [1:0]                            sd_scope,
  output logic [CTX_W-1:0]                      sd_ctx,
  output logic [VPN_W-1:0]                      sd_vpn,
  output logic [7:0]                            sd_id,
  input  logic                                  sd_full,
  input  logic [3:0]                            sd_held,
  input  logic                                  done_valid,
  input  logic [SEQ_W-1:0]                      done_seq,
  input  logic [7:0]                            done_id,
  output logic                                  done_taken
);

  // --------------------------------------------------------------------------
  // Reset sweeps
  // --------------------------------------------------------------------------
  // A slice reports its sweep a few cycles after its reset reaches it, so its
  // done flag counts only once it has been seen low after a settling time.
  logic [2:0]        settle_q;
  logic [SLICES-1:0] armed_q;
  logic [SLICES-1:0] swept_q;
  logic              open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
      armed_q  <= '0;
      swept_q  <= '0;
      open_q   <= 1'b0;
    end else begin
      if (settle_q != 3'd7) begin
        settle_q <= settle_q + 3'd1;
      end
      for (int k = 0; k < SLICES; k++) begin
        if ((settle_q == 3'd7) & ~slice_sweep_done[k]) begin
          armed_q[k] <= 1'b1;
        end
        if (armed_q[k] & slice_sweep_done[k]) begin
          swept_q[k] <= 1'b1;
        end
      end
      open_q <= ctx_sweep_done & (&swept_q);
    end
  end

  assign open = open_q;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic        ready_q;
  logic        accept;
  logic        in_valid_q;
  logic        in_last_q;
  logic [63:0] in_data_q;

  assign cfg_in_ready = ready_q & ready_rst_n;
  assign accept       = cfg_in_valid & cfg_in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  logic in_clk;

  ptw_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_last_q <= cfg_in_last;
    in_data_q <= cfg_in_data;
  end

  // --------------------------------------------------------------------------
  // Packet assembly
  // --------------------------------------------------------------------------
  // beat_q counts the beats of the packet before the one in the input
  // register, and stops at 2, past the longest packet.
  logic [1:0]  beat_q;
  logic [27:0] header_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [17:0] header;
  // verilator lint_on UNUSEDSIGNAL
  logic        complete;

  assign header   = (beat_q == 2'd0) ? in_data_q[17:0] : header_q[17:0];
  assign complete = in_valid_q & in_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= '0;
    end else if (in_valid_q) begin
      if (in_last_q) begin
        beat_q <= '0;
      end else if (beat_q != 2'd2) begin
        beat_q <= beat_q + 2'd1;
      end
    end
  end

  logic header_clk;

  ptw_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (in_valid_q & (beat_q == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= in_data_q[27:0];
  end

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------
  logic [7:0] opcode;
  logic       known;
  logic       two_beats;
  logic       length_ok;

  assign opcode = header[7:0];

  always_comb begin
    known     = 1'b1;
    two_beats = 1'b0;
    case (opcode)
      OP_REG_WRITE: two_beats = 1'b1;
      OP_REG_READ:  two_beats = 1'b0;
      OP_CTX_WRITE: two_beats = 1'b1;
      OP_CTX_READ:  two_beats = 1'b0;
      OP_SHOOTDOWN: two_beats = 1'b1;
      default:      known     = 1'b0;
    endcase
  end

  assign length_ok = (beat_q == (two_beats ? 2'd1 : 2'd0));

  logic        cmd_valid_q;
  logic [7:0]  cmd_opcode;
  logic [7:0]  cmd_id;
  logic [11:0] cmd_field;
  logic [63:0] cmd_data;
  logic        cmd_bad_q;
  logic        waiting_q;
  logic        executed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
    end else if (complete) begin
      cmd_valid_q <= 1'b1;
    end else if (executed) begin
      cmd_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      cmd_bad_q <= ~known | ~length_ok
                 | ((opcode == OP_SHOOTDOWN) & (header[17:16] == 2'd3));
    end
  end

  // cfg_in stays not ready from a packet's last beat until its command is
  // done, so the header register and the input register hold the command.
  assign cmd_opcode = header_q[7:0];
  assign cmd_id     = header_q[15:8];
  assign cmd_field  = header_q[27:16];
  assign cmd_data   = in_data_q;

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------
  logic [63:0] read_value;
  logic        read_known;

  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    case (cmd_field)
      REG_ID:          read_value = ID_VALUE;
      REG_PORT_ENABLE: read_value = 64'(port_enable);
      REG_ACK_CLEAR:   read_value = '0;
      REG_PROTO_ERROR: read_value = 64'(proto_error);
      REG_ACK_COUNT0:  read_value = 64'(counts[15:0]);
      REG_ACK_COUNT1:  read_value = 64'(counts[31:16]);
      REG_ACK_COUNT2:  read_value = 64'(counts[35:32]);
      REG_STATUS:      read_value = 64'({fabric_up, open_q, sd_held});
      default:         read_known = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Execution
  // --------------------------------------------------------------------------
  logic        act;
  logic        is_reg_write;
  logic        is_reg_read;
  logic        is_ctx_write;
  logic        is_ctx_read;
  logic        is_shootdown;
  logic        reply_load;
  logic        reply_two;
  logic [17:0] reply_header;
  logic [63:0] reply_data;
  logic [1:0]  write_result;
  logic        silent;

  assign act          = cmd_valid_q & ~waiting_q;
  assign is_reg_write = ~cmd_bad_q & (cmd_opcode == OP_REG_WRITE);
  assign is_reg_read  = ~cmd_bad_q & (cmd_opcode == OP_REG_READ);
  assign is_ctx_write = ~cmd_bad_q & (cmd_opcode == OP_CTX_WRITE);
  assign is_ctx_read  = ~cmd_bad_q & (cmd_opcode == OP_CTX_READ);
  assign is_shootdown = ~cmd_bad_q & (cmd_opcode == OP_SHOOTDOWN);

  assign enable_write      = act & is_reg_write & (cmd_field == REG_PORT_ENABLE);
  assign clear_write       = act & is_reg_write & (cmd_field == REG_ACK_CLEAR);
  assign error_clear_write = act & is_reg_write & (cmd_field == REG_PROTO_ERROR);
  assign write_data        = cmd_data[ACK_PORTS-1:0];

  always_comb begin
    case (cmd_field)
      REG_PORT_ENABLE: write_result = enable_refused ? RES_REFUSED : RES_OK;
      REG_ACK_CLEAR:   write_result = clear_refused ? RES_REFUSED : RES_OK;
      REG_PROTO_ERROR: write_result = RES_OK;
      default:         write_result = RES_ERROR;
    endcase
  end

  assign ctx_write_valid  = act & is_ctx_write;
  assign ctx_write_ctx    = cmd_field[CTX_W-1:0];
  assign ctx_write_data   = cmd_data;
  assign ctx_lookup_valid = act & is_ctx_read;
  assign ctx_lookup_ctx   = cmd_field[CTX_W-1:0];

  assign sd_push  = act & is_shootdown & ~sd_full;
  assign sd_scope = cmd_field[1:0];
  assign sd_ctx   = cmd_field[10:2];
  assign sd_vpn   = cmd_data[VPN_W-1:0];
  assign sd_id    = cmd_id;

  // A shootdown that is taken answers later with its completion
  assign silent   = sd_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
    end else if (act & (is_ctx_write | is_ctx_read)) begin
      waiting_q <= 1'b1;
    end else if (ctx_write_done | ctx_lookup_done) begin
      waiting_q <= 1'b0;
    end
  end

  always_comb begin
    reply_load   = 1'b0;
    reply_two    = 1'b0;
    reply_header = {2'd0, cmd_id, OP_ACK};
    reply_data   = '0;
    if (waiting_q & ctx_write_done) begin
      reply_load = 1'b1;
    end else if (waiting_q & ctx_lookup_done) begin
      reply_load   = 1'b1;
      reply_two    = 1'b1;
      reply_header = {2'd0, cmd_id, OP_READ_DATA};
      reply_data   = ctx_lookup_data;
    end else if (act) begin
      if (cmd_bad_q) begin
        reply_load   = 1'b1;
        reply_header = {RES_ERROR, cmd_id, OP_ACK};
      end else if (is_reg_write) begin
        reply_load   = 1'b1;
        reply_header = {write_result, cmd_id, OP_ACK};
      end else if (is_reg_read) begin
        reply_load   = 1'b1;
        reply_two    = 1'b1;
        reply_header = {read_known ? RES_OK : RES_ERROR, cmd_id, OP_READ_DATA};
        reply_data   = read_value;
      end else if (is_shootdown & sd_full) begin
        reply_load   = 1'b1;
        reply_header = {2'd0, cmd_id, OP_SD_BUSY};
      end
    end
  end

  assign executed = reply_load | silent;

  // --------------------------------------------------------------------------
  // Reply register
  // --------------------------------------------------------------------------
  logic        reply_valid_q;
  logic        reply_two_q;
  logic [17:0] reply_header_q;
  logic [63:0] reply_data_q;
  logic        reply_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid_q <= 1'b0;
    end else if (reply_load) begin
      reply_valid_q <= 1'b1;
    end else if (reply_sent) begin
      reply_valid_q <= 1'b0;
    end
  end

  logic reply_clk;

  ptw_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply_load),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_two_q    <= reply_two;
    reply_header_q <= reply_header;
    reply_data_q   <= reply_data;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // Completions go first, but never between the two beats of a reply.
  logic out_free;
  logic second_q;

  assign out_free   = ~cfg_out_valid | cfg_out_ready;
  assign done_taken = out_free & ~second_q & done_valid;
  assign reply_sent = out_free & (second_q | (~done_valid & reply_valid_q & ~reply_two_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      second_q      <= 1'b0;
    end else if (out_free) begin
      if (second_q) begin
        cfg_out_valid <= 1'b1;
        second_q      <= 1'b0;
      end else if (done_valid) begin
        cfg_out_valid <= 1'b1;
      end else if (reply_valid_q) begin
        cfg_out_valid <= 1'b1;
        second_q      <= reply_two_q;
      end else begin
        cfg_out_valid <= 1'b0;
      end
    end
  end

  // The beat is loaded whenever the register is free, since its data only
  // counts while cfg_out_valid is high.
  logic out_clk;

  ptw_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (second_q) begin
      cfg_out_last <= 1'b1;
      cfg_out_data <= reply_data_q;
    end else if (done_valid) begin
      cfg_out_last <= 1'b1;
      cfg_out_data <= {32'd0, done_seq, done_id, OP_SD_DONE};
    end else begin
      cfg_out_last <= ~reply_two_q;
      cfg_out_data <= 64'(reply_header_q);
    end
  end

  // --------------------------------------------------------------------------
  // Input ready
  // --------------------------------------------------------------------------
  // One packet is handled at a time, so ready falls behind each last beat and
  // rises again once its reply has left, or once its shootdown is taken.
  logic busy_q;
  logic busy_next;

  assign busy_next = (busy_q | complete) & ~(reply_sent | silent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q  <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      busy_q  <= busy_next;
      ready_q <= open_q & ~busy_next & ~(accept & cfg_in_last);
    end
  end

endmodule
