module wru_bist_controller
  import wru_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic                       mode,

  // collars
  output logic                       collar_select,
  output logic [MACROS_PER_TILE-1:0] collar_ce,
  output logic                       collar_we,
  output logic [BANK_ADDR_W-1:0]     collar_addr,
  output logic                       collar_value,
  input  logic [MACROS_PER_TILE-1:0] collar_fail,

  // result
  output logic                       done,
  output logic                       pass,
  output logic [MACRO_INDEX_W-1:0]   fail_macro,
  output logic [BIST_ADDR_W-1:0]     fail_addr
);

  localparam int SESSIONS = 4;
  localparam int MACROS_PER_SESSION = MACROS_PER_TILE / SESSIONS;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // a fail bit is seen three cycles after its read leaves this block
  localparam int FAIL_LATENCY = 3;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SETTLE,
    STATE_RUN,
    STATE_DRAIN
  } state_t;

  state_t                                     state_q;
  logic [1:0]                                 wait_q;
  logic                                       mode_q;
  logic [1:0]                                 session_q;
  logic [2:0]                                 element_q;
  logic                                       second_op_q;
  logic [BANK_ADDR_W-1:0]                     address_q;

  logic                                       collar_select_q;
  logic [MACROS_PER_TILE-1:0]                 collar_ce_q;
  logic                                       collar_we_q;
  logic [BANK_ADDR_W-1:0]                     collar_addr_q;
  logic                                       collar_value_q;
  logic [FAIL_LATENCY-1:0][BANK_ADDR_W-1:0]   read_addr_q;

  logic                                       failed_q;
  logic                                       done_q;
  logic                                       pass_q;
  logic [MACRO_INDEX_W-1:0]                   fail_macro_q;
  logic [BIST_ADDR_W-1:0]                     fail_addr_q;

  logic                                       down;
  logic                                       single_op;
  logic                                       last_op;
  logic                                       last_address;
  logic                                       write_op;
  logic                                       op_value;
  logic [MACROS_PER_TILE-1:0]                 session_mask;
  logic                                       fail_now;
  logic [MACRO_INDEX_W-1:0]                   fail_first;

  // march c- sequence
  assign down = (element_q == 3'd3) || (element_q == 3'd4);
  assign single_op = (element_q == 3'd0) || (element_q == LAST_ELEMENT);
  assign last_op = single_op | second_op_q;
  assign last_address = down ? (address_q == '0) : (&address_q);
  assign write_op = (element_q == 3'd0) | second_op_q;

  always_comb begin
    case (element_q)
      3'd1, 3'd3: op_value = second_op_q;
      3'd2, 3'd4: op_value = ~second_op_q;
      default: op_value = 1'b0;
    endcase
  end

  always_comb begin
    for (int macro = 0; macro < MACROS_PER_TILE; macro++) begin
      session_mask[macro] = !mode_q || (macro / MACROS_PER_SESSION == int'(session_q));
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      wait_q <= '0;
      mode_q <= 1'b0;
      session_q <= '0;
      element_q <= '0;
      second_op_q <= 1'b0;
      address_q <= '0;
      collar_select_q <= 1'b0;
    end else if (start) begin
      state_q <= STATE_SETTLE;
      wait_q <= '0;
      mode_q <= mode;
      session_q <= '0;
      element_q <= '0;
      second_op_q <= 1'b0;
      address_q <= '0;
      collar_select_q <= 1'b1;
    end else begin
      case (state_q)
        STATE_SETTLE: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd1) begin
            state_q <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          second_op_q <= ~last_op;
          if (last_op && !last_address) begin
            address_q <= down ? address_q - 1'b1 : address_q + 1'b1;
          end
          if (last_op && last_address) begin
            if (element_q == LAST_ELEMENT) begin
              element_q <= '0;
              address_q <= '0;
              if (!mode_q || session_q == 2'(SESSIONS - 1)) begin
                state_q <= STATE_DRAIN;
                wait_q <= '0;
              end else begin
                session_q <= session_q + 2'd1;
              end
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= (element_q == 3'd2 || element_q == 3'd3) ? '1 : '0;
            end
          end
        end
        STATE_DRAIN: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'(FAIL_LATENCY)) begin
            state_q <= STATE_IDLE;
            collar_select_q <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The select is held constant by case analysis in both functional and
  // test modes, so its own edges are untimed. SETTLE and DRAIN keep the
  // collars idle for two cycles or more on each side of a change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_ce_q <= '0;
    end else if (state_q == STATE_RUN && !start) begin
      collar_ce_q <= session_mask;
    end else begin
      collar_ce_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    collar_we_q <= write_op;
    collar_addr_q <= address_q;
    collar_value_q <= op_value;
    read_addr_q <= {read_addr_q[FAIL_LATENCY-2:0], collar_addr_q};
  end

  assign collar_select = collar_select_q;
  assign collar_ce = collar_ce_q;
  assign collar_we = collar_we_q;
  assign collar_addr = collar_addr_q;
  assign collar_value = collar_value_q;

  // first failing read, lowest macro first
  assign fail_now = collar_select_q && (|collar_fail);

  always_comb begin
    fail_first = '0;
    for (int macro = MACROS_PER_TILE - 1; macro >= 0; macro--) begin
      if (collar_fail[macro]) begin
        fail_first = MACRO_INDEX_W'(macro);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      failed_q <= 1'b0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
      fail_macro_q <= '0;
      fail_addr_q <= '0;
    end else begin
      if (fail_now && !failed_q) begin
        failed_q <= 1'b1;
        fail_macro_q <= fail_first;
        fail_addr_q <= read_addr_q[FAIL_LATENCY-1];
      end
      if (state_q == STATE_DRAIN && wait_q == 2'(FAIL_LATENCY)) begin
        done_q <= 1'b1;
        pass_q <= !(failed_q || fail_now);
      end
    end
  end

  assign done = done_q;
  assign pass = pass_q;
  assign fail_macro = fail_macro_q;
  assign fail_addr = fail_addr_q;

endmodule
