module wru_registers
  import wru_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              reg_clk,
  input  logic                              reg_rst_n,
  input  logic                              rst_n_pin,
  input  logic                              reg_rst_n_pin,

  // register port
  input  logic                              csr_awvalid,
  output logic                              csr_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                       csr_awaddr,
  input  logic                              csr_wvalid,
  output logic                              csr_wready,
  input  logic [31:0]                       csr_wdata,
  input  logic [3:0]                        csr_wstrb,
  output logic                              csr_bvalid,
  input  logic                              csr_bready,
  output logic [1:0]                        csr_bresp,
  input  logic                              csr_arvalid,
  output logic                              csr_arready,
  input  logic [11:0]                       csr_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                              csr_rvalid,
  input  logic                              csr_rready,
  output logic [31:0]                       csr_rdata,
  output logic [1:0]                        csr_rresp,

  // core status
  input  logic                              unit_idle,
  input  logic                              any_held,
  input  logic [2:0]                        rows_accepted,
  input  logic [2:0]                        results_accepted,
  input  logic [ENGINES*CREDIT_W-1:0]       drop_rows,
  input  logic [ENGINES-1:0]                overflow,
  input  logic                              response_error,
  input  logic [TILES-1:0]                  bist_done,
  input  logic [TILES-1:0]                  bist_pass,
  input  logic [TILES*MACRO_INDEX_W-1:0]    bist_fail_macro,
  input  logic [TILES*BIST_ADDR_W-1:0]      bist_fail_addr,

  // active configuration
  output logic [CFG_W-1:0]                  cfg_query,
  output logic [SPILL_ADDR_W-1:0]           cfg_spill_base,
  output logic [SPILL_SHIFT_W-1:0]          cfg_spill_shift,
  output logic                              spill_commit_pending,

  // memory test
  output logic                              bist_start,
  output logic                              bist_mode,
  output logic                              bist_running
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int BASE_LO_W = 32 - 5;
  localparam int BASE_HI_W = SPILL_ADDR_W - 32;
  localparam int BIST_TILE_W = 16;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_Q_FUNCTION = 10'h004;
  localparam logic [9:0] ADDR_Q_NTILE = 10'h005;
  localparam logic [9:0] ADDR_Q_OFFSETS = 10'h006;
  localparam logic [9:0] ADDR_Q_DEFAULT_LO = 10'h007;
  localparam logic [9:0] ADDR_Q_DEFAULT_HI = 10'h008;
  localparam logic [9:0] ADDR_SPILL_BASE_LO = 10'h009;
  localparam logic [9:0] ADDR_SPILL_BASE_HI = 10'h00A;
  localparam logic [9:0] ADDR_SPILL_SHIFT = 10'h00B;
  localparam logic [9:0] ADDR_COMMIT = 10'h00C;
  localparam logic [9:0] ADDR_ACTIVE = 10'h010;
  localparam logic [9:0] ADDR_ERROR = 10'h020;
  localparam logic [9:0] ADDR_DROPPED_ROWS = 10'h021;
  localparam logic [9:0] ADDR_ROWS_IN = 10'h022;
  localparam logic [9:0] ADDR_RESULTS_OUT = 10'h023;
  localparam logic [9:0] ADDR_BIST_CTRL = 10'h040;
  localparam logic [9:0] ADDR_BIST_STATUS = 10'h041;
  localparam logic [9:0] ADDR_BIST_TILE = 10'h044;

  localparam logic [31:0] ID_VALUE = {16'h5752, 8'(ENGINES_PER_TILE), 8'(TILES)};

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        old_value[8*b +: 8] = new_value[8*b +: 8];
      end
    end
    return old_value;
  endfunction

  // commands passed to the core domain by a four-phase handshake
  typedef struct packed {
    logic       query_commit;
    logic       spill_commit;
    logic       bist_start;
    logic [1:0] error_clear;
  } command_t;

  // register domain
  logic [FUNCTION_W-1:0]    stage_function;
  logic [NTILE_W-1:0]       stage_ntile;
  logic [OFFSET_W-1:0]      stage_lead;
  logic [OFFSET_W-1:0]      stage_lag;
  logic [PAYLOAD_W-1:0]     stage_default;
  logic [BASE_LO_W-1:0]     stage_base_lo;
  logic [BASE_HI_W-1:0]     stage_base_hi;
  logic [SPILL_SHIFT_W-1:0] stage_shift;
  logic                     stage_bist_mode;
  command_t                 command;
  logic                     command_request;
  logic                     command_ack_seen;
  logic                     core_up;
  logic                     pin_reset;
  logic                     port_open;
  logic                     write_response_pending;
  logic                     write_response_pending_next;
  logic                     command_request_next;
  logic                     read_response_pending_next;
  logic                     bvalid_q;
  logic                     rvalid_q;
  logic                     arready_q;
  logic [1:0]               write_response;
  logic                     read_response_pending;
  logic                     can_write;
  logic                     write_accept;
  logic                     read_accept;
  logic [9:0]               write_word;
  logic [9:0]               read_word;

  // core domain
  logic                     command_ack;
  logic [CFG_W-1:0]         active_query;
  logic [BASE_LO_W-1:0]     active_base_lo;
  logic [BASE_HI_W-1:0]     active_base_hi;
  logic [SPILL_SHIFT_W-1:0] active_shift;
  logic [BASE_LO_W-1:0]     pending_base_lo;
  logic [BASE_HI_W-1:0]     pending_base_hi;
  logic [SPILL_SHIFT_W-1:0] pending_shift;
  logic [1:0]               error;
  logic [31:0]              dropped_rows;
  logic [31:0]              rows_in;
  logic [31:0]              results_out;
  logic                     test_running;
  logic                     bist_clearing;
  logic                     bist_done_flag;
  logic                     bist_pass_flag;
  logic                     bist_refused;
  logic [BIST_TILE_W-1:0]   bist_tile [TILES];

  // the reset pins close the port from the first edge that sees them, ahead of the pipelines
  logic pin_reset_next;
  logic port_open_next;

  assign pin_reset_next = ~rst_n_pin | ~reg_rst_n_pin;
  assign port_open_next = rst_n & ~pin_reset_next;

  always_ff @(posedge reg_clk) begin
    pin_reset <= pin_reset_next;
  end

  assign port_open = core_up & ~pin_reset;

  // write channel: address and data are held until both are in
  logic        aw_held;
  logic        w_held;
  logic [9:0]  aw_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_take;
  logic        w_take;
  logic        awready_q;
  logic        wready_q;

  assign aw_take = csr_awvalid & awready_q;
  assign w_take = csr_wvalid & wready_q;
  assign csr_awready = awready_q;
  assign csr_wready = wready_q;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      aw_held <= (aw_held | aw_take) & ~write_accept;
      w_held <= (w_held | w_take) & ~write_accept;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (aw_take) begin
      aw_word <= csr_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= csr_wdata;
      w_strb <= csr_wstrb;
    end
  end

  assign can_write = port_open & ~write_response_pending & ~command_request & ~command_ack_seen;
  assign write_accept = aw_held & w_held & can_write;
  assign write_word = aw_word;

  logic write_mapped;
  logic write_command;
  command_t write_command_bits;

  always_comb begin
    write_mapped = 1'b1;
    write_command = 1'b0;
    write_command_bits = '0;
    case (write_word)
      ADDR_ID, ADDR_STATUS, ADDR_Q_FUNCTION, ADDR_Q_NTILE, ADDR_Q_OFFSETS, ADDR_Q_DEFAULT_LO,
      ADDR_Q_DEFAULT_HI, ADDR_SPILL_BASE_LO, ADDR_SPILL_BASE_HI, ADDR_SPILL_SHIFT,
      ADDR_DROPPED_ROWS, ADDR_ROWS_IN, ADDR_RESULTS_OUT, ADDR_BIST_STATUS: begin
      end
      ADDR_COMMIT: begin
        write_command_bits.query_commit = w_strb[0] & w_data[0];
        write_command_bits.spill_commit = w_strb[0] & w_data[1];
        write_command = |write_command_bits;
      end
      ADDR_ERROR: begin
        write_command_bits.error_clear = {2{w_strb[0]}} & w_data[1:0];
        write_command = |write_command_bits;
      end
      ADDR_BIST_CTRL: begin
        write_command_bits.bist_start = w_strb[0] & w_data[0];
        write_command = |write_command_bits;
      end
      default: begin
        write_mapped = (write_word >= ADDR_ACTIVE && write_word <= ADDR_ACTIVE + 10'd7)
                     || (write_word >= ADDR_BIST_TILE && write_word < ADDR_BIST_TILE + 10'(TILES));
      end
    endcase
  end

  // staging registers
  logic [31:0] write_old;
  logic [31:0] write_new;

  always_comb begin
    case (write_word)
      ADDR_Q_FUNCTION: write_old = 32'(stage_function);
      ADDR_Q_NTILE: write_old = 32'(stage_ntile);
      ADDR_Q_OFFSETS: write_old = 32'({stage_lag, stage_lead});
      ADDR_Q_DEFAULT_LO: write_old = stage_default[31:0];
      ADDR_Q_DEFAULT_HI: write_old = stage_default[63:32];
      ADDR_SPILL_BASE_LO: write_old = {stage_base_lo, 5'd0};
      ADDR_SPILL_BASE_HI: write_old = 32'(stage_base_hi);
      ADDR_SPILL_SHIFT: write_old = 32'(stage_shift);
      default: write_old = 32'({stage_bist_mode, 1'b0});
    endcase
    write_new = merge_bytes(write_old, w_data, w_strb);
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      stage_function <= '0;
      stage_ntile <= NTILE_W'(1);
      stage_lead <= '0;
      stage_lag <= '0;
      stage_default <= '0;
      stage_base_lo <= '0;
      stage_base_hi <= '0;
      stage_shift <= SPILL_SHIFT_W'(20);
      stage_bist_mode <= 1'b0;
    end else if (write_accept) begin
      case (write_word)
        ADDR_Q_FUNCTION: stage_function <= write_new[FUNCTION_W-1:0];
        ADDR_Q_NTILE: stage_ntile <= write_new[NTILE_W-1:0];
        ADDR_Q_OFFSETS: {stage_lag, stage_lead} <= write_new[2*OFFSET_W-1:0];
        ADDR_Q_DEFAULT_LO: stage_default[31:0] <= write_new;
        ADDR_Q_DEFAULT_HI: stage_default[63:32] <= write_new;
        ADDR_SPILL_BASE_LO: stage_base_lo <= write_new[31:5];
        ADDR_SPILL_BASE_HI: stage_base_hi <= write_new[BASE_HI_W-1:0];
        ADDR_SPILL_SHIFT: stage_shift <= write_new[SPILL_SHIFT_W-1:0];
        ADDR_BIST_CTRL: stage_bist_mode <= write_new[1];
        default: begin
        end
      endcase
    end
  end

  // write response, held back for commands until the core domain has acted
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      core_up <= 1'b0;
      command_request <= 1'b0;
      command_ack_seen <= 1'b0;
      command <= '0;
      write_response_pending <= 1'b0;
      write_response <= RESP_OKAY;
    end else begin
      core_up <= rst_n;
      command_ack_seen <= command_ack;
      command_request <= command_request_next;
      if (write_accept && write_command) begin
        command <= write_command_bits;
      end
      write_response_pending <= write_response_pending_next;
      if (write_accept && !write_command) begin
        write_response <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (command_request && command_ack_seen) begin
        write_response <= RESP_OKAY;
      end
    end
  end

  // readies and valids come straight from flops, so they are set from the
  // next state of the channels
  always_comb begin
    command_request_next = command_request;
    if (write_accept && write_command) begin
      command_request_next = 1'b1;
    end else if (command_request && command_ack_seen) begin
      command_request_next = 1'b0;
    end
    write_response_pending_next = write_response_pending;
    if ((write_accept && !write_command) || (command_request && command_ack_seen)) begin
      write_response_pending_next = 1'b1;
    end else if (csr_bvalid && csr_bready) begin
      write_response_pending_next = 1'b0;
    end
    read_response_pending_next = read_response_pending;
    if (read_accept) begin
      read_response_pending_next = 1'b1;
    end else if (csr_rvalid && csr_rready) begin
      read_response_pending_next = 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      awready_q <= port_open_next & ~(aw_held | aw_take) & ~write_accept & ~write_response_pending_next
                 & ~command_request_next & ~command_ack;
      wready_q <= port_open_next & ~(w_held | w_take) & ~write_accept & ~write_response_pending_next
                & ~command_request_next & ~command_ack;
      bvalid_q <= port_open_next & write_response_pending_next;
      arready_q <= port_open_next & ~read_response_pending_next;
      rvalid_q <= port_open_next & read_response_pending_next;
    end
  end

  assign csr_bvalid = bvalid_q;
  assign csr_bresp = write_response;

  // read channel
  assign csr_arready = arready_q;
  assign read_accept = csr_arvalid & arready_q;
  assign read_word = csr_araddr[11:2];

  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = 32'({|error, spill_commit_pending, test_running, unit_idle});
      ADDR_Q_FUNCTION: read_value = 32'(stage_function);
      ADDR_Q_NTILE: read_value = 32'(stage_ntile);
      ADDR_Q_OFFSETS: read_value = 32'({stage_lag, stage_lead});
      ADDR_Q_DEFAULT_LO: read_value = stage_default[31:0];
      ADDR_Q_DEFAULT_HI: read_value = stage_default[63:32];
      ADDR_SPILL_BASE_LO: read_value = {stage_base_lo, 5'd0};
      ADDR_SPILL_BASE_HI: read_value = 32'(stage_base_hi);
      ADDR_SPILL_SHIFT: read_value = 32'(stage_shift);
      ADDR_COMMIT: read_value = '0;
      ADDR_ACTIVE + 10'd0: read_value = 32'(active_query[FUNCTION_W-1:0]);
      ADDR_ACTIVE + 10'd1: read_value = 32'(active_query[FUNCTION_W +: NTILE_W]);
      ADDR_ACTIVE + 10'd2: read_value = 32'(active_query[FUNCTION_W + NTILE_W +: 2 * OFFSET_W]);
      ADDR_ACTIVE + 10'd3: read_value = active_query[FUNCTION_W + NTILE_W + 2 * OFFSET_W +: 32];
      ADDR_ACTIVE + 10'd4: read_value = active_query[FUNCTION_W + NTILE_W + 2 * OFFSET_W + 32 +: 32];
      ADDR_ACTIVE + 10'd5: read_value = {active_base_lo, 5'd0};
      ADDR_ACTIVE + 10'd6: read_value = 32'(active_base_hi);
      ADDR_ACTIVE + 10'd7: read_value = 32'(active_shift);
      ADDR_ERROR: read_value = 32'(error);
      ADDR_DROPPED_ROWS: read_value = dropped_rows;
      ADDR_ROWS_IN: read_value = rows_in;
      ADDR_RESULTS_OUT: read_value = results_out;
      ADDR_BIST_CTRL: read_value = 32'({stage_bist_mode, 1'b0});
      ADDR_BIST_STATUS: read_value = 32'({bist_refused, bist_pass_flag, bist_done_flag, test_running});
      default: begin
        read_mapped = 1'b0;
        for (int t = 0; t < TILES; t++) begin
          if (read_word == ADDR_BIST_TILE + 10'(t)) begin
            read_value = 32'(bist_tile[t]);
            read_mapped = 1'b1;
          end
        end
      end
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      read_response_pending <= 1'b0;
    end else begin
      read_response_pending <= read_response_pending_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      csr_rdata <= '0;
      csr_rresp <= RESP_OKAY;
    end else if (read_accept) begin
      csr_rdata <= read_value;
      csr_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign csr_rvalid = rvalid_q;

  // core domain: commands
  logic command_act;

  assign command_act = command_request & ~command_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_ack <= 1'b0;
    end else begin
      command_ack <= command_request;
    end
  end

  // active query and spill sets
  logic spill_apply;

  assign spill_apply = spill_commit_pending & ~any_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_query <= {PAYLOAD_W'(0), OFFSET_W'(0), OFFSET_W'(0), NTILE_W'(1), FUNCTION_W'(0)};
      active_base_lo <= '0;
      active_base_hi <= '0;
      active_shift <= SPILL_SHIFT_W'(20);
      spill_commit_pending <= 1'b0;
    end else begin
      if (command_act && command.query_commit) begin
        active_query <= {stage_default, stage_lag, stage_lead, stage_ntile, stage_function};
      end
      if (command_act && command.spill_commit) begin
        spill_commit_pending <= 1'b1;
      end else if (spill_apply) begin
        active_base_lo <= pending_base_lo;
        active_base_hi <= pending_base_hi;
        active_shift <= pending_shift;
        spill_commit_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_act && command.spill_commit) begin
      pending_base_lo <= stage_base_lo;
      pending_base_hi <= stage_base_hi;
      pending_shift <= stage_shift;
    end
  end

  assign cfg_query = active_query;
  assign cfg_spill_base = {active_base_hi, active_base_lo, 5'd0};

  always_comb begin
    if (active_shift < SPILL_SHIFT_W'(SPILL_SHIFT_MIN)) begin
      cfg_spill_shift = SPILL_SHIFT_W'(SPILL_SHIFT_MIN);
    end else if (active_shift > SPILL_SHIFT_W'(SPILL_SHIFT_MAX)) begin
      cfg_spill_shift = SPILL_SHIFT_W'(SPILL_SHIFT_MAX);
    end else begin
      cfg_spill_shift = active_shift;
    end
  end

  // errors and counters
  // The per-engine flags and the row counts come from both ends of the spine,
  // so they are registered here before they are summed.
  logic [ENGINES*CREDIT_W-1:0] drop_rows_q;
  logic [ENGINES-1:0]          overflow_q;
  logic [2:0]                  rows_accepted_q;
  logic [2:0]                  results_accepted_q;
  logic [5:0]                  drop_total;
  logic [5:0]                  drop_sum;
  logic                        overflow_seen;
  logic                        response_error_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_rows_q <= '0;
      overflow_q <= '0;
      rows_accepted_q <= '0;
      results_accepted_q <= '0;
    end else begin
      drop_rows_q <= drop_rows;
      overflow_q <= overflow;
      rows_accepted_q <= rows_accepted;
      results_accepted_q <= results_accepted;
    end
  end

  always_comb begin
    drop_total = '0;
    for (int e = 0; e < ENGINES; e++) begin
      drop_total = drop_total + 6'(drop_rows_q[CREDIT_W*e +: CREDIT_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_sum <= '0;
      overflow_seen <= 1'b0;
      response_error_seen <= 1'b0;
    end else begin
      drop_sum <= drop_total;
      overflow_seen <= |overflow_q;
      response_error_seen <= response_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
      dropped_rows <= '0;
      rows_in <= '0;
      results_out <= '0;
    end else begin
      error[0] <= (error[0] & ~(command_act & command.error_clear[0])) | overflow_seen;
      error[1] <= (error[1] & ~(command_act & command.error_clear[1])) | response_error_seen;
      if (dropped_rows > 32'hFFFF_FFFF - 32'(drop_sum)) begin
        dropped_rows <= 32'hFFFF_FFFF;
      end else begin
        dropped_rows <= dropped_rows + 32'(drop_sum);
      end
      rows_in <= rows_in + 32'(rows_accepted_q);
      results_out <= results_out + 32'(results_accepted_q);
    end
  end

  // memory test
  // A start is decided two cycles after it arrives. The row input is held
  // from the cycle after its arrival, so the idle flag has seen every beat
  // taken up to the decision, and a refused start costs two cycles of
  // row_ready. The hold leaves as a flop because it gates the distributor's
  // issue decision.
  logic       bist_asked;
  logic [1:0] bist_deciding;
  logic       bist_accept;
  logic       test_running_next;
  logic       row_hold;

  assign bist_asked = command_act & command.bist_start;
  assign bist_accept = bist_deciding[1] & unit_idle & ~test_running;
  assign bist_running = row_hold;

  always_comb begin
    test_running_next = test_running;
    if (bist_accept) begin
      test_running_next = 1'b1;
    end else if (test_running && !bist_deciding[1] && !bist_clearing && (&bist_done)) begin
      test_running_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_deciding <= '0;
      row_hold <= 1'b0;
      bist_start <= 1'b0;
      test_running <= 1'b0;
      bist_clearing <= 1'b0;
      bist_done_flag <= 1'b0;
      bist_pass_flag <= 1'b0;
      bist_refused <= 1'b0;
      for (int t = 0; t < TILES; t++) begin
        bist_tile[t] <= '0;
      end
    end else begin
      bist_deciding <= {bist_deciding[0], bist_asked};
      row_hold <= bist_asked | bist_deciding[0] | test_running_next;
      bist_start <= bist_accept;
      test_running <= test_running_next;
      if (bist_accept) begin
        bist_clearing <= 1'b1;
        bist_done_flag <= 1'b0;
        bist_pass_flag <= 1'b0;
        bist_refused <= 1'b0;
        for (int t = 0; t < TILES; t++) begin
          bist_tile[t] <= '0;
        end
      end else if (bist_deciding[1]) begin
        bist_refused <= 1'b1;
      end else if (bist_clearing) begin
        // the tiles hold done from the last test until the start reaches them
        bist_clearing <= |bist_done;
      end else if (test_running && (&bist_done)) begin
        bist_done_flag <= 1'b1;
        bist_pass_flag <= &bist_pass;
        for (int t = 0; t < TILES; t++) begin
          bist_tile[t] <= {bist_fail_addr[BIST_ADDR_W*t +: BIST_ADDR_W], bist_fail_macro[MACRO_INDEX_W*t +: MACRO_INDEX_W], 2'b00, bist_pass[t], bist_done[t]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
    end else if (bist_accept) begin
      bist_mode <= stage_bist_mode;
    end
  end

endmodule
