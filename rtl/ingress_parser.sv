// Ingress packet parser, command issue and occasion control.
module ingress_parser
  import prs_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  input  logic                fe_rst_core,

  input  logic                fifo_valid,
  output logic                fifo_ready,
  input  logic [63:0]         fifo_data,
  input  logic                fifo_last,

  input  trp_cfg_t [TRPS-1:0] trp_cfg,
  output logic                cmd_toggle,
  input  logic                cmd_taken_toggle,
  output cmd_t                cmd,
  output logic [15:0]         header_errors,
  output logic [15:0]         aborts,

  input  logic [1:0]          store_owner,
  input  logic                accept,          // front pipeline moves
  input  logic                pipeline_empty,
  output logic                push_valid,
  output logic                push_init,
  output logic [63:0]         push_data,
  output logic                push_upper,
  output logic                clear,
  output logic [7:0]          clear_row,
  output logic                flags_reset,
  output logic                jump,
  output logic [11:0]         start_prb,
  output stream_desc_t        desc,
  output logic                ing_release,
  output logic                busy
);

  typedef enum logic [3:0] {
    DISCARD,
    HEADER,
    DECODE,
    WRITE_DATA,
    FIRST_WAIT,
    FIRST_CHECK,
    FIRST_START,
    CLEAR,
    RE_DATA
  } state_t;

  typedef struct packed {
    logic [4:0] stream;
    logic [9:0] sfn;
    logic [7:0] slot;
    trp_cfg_t   settings;
    logic       restart;
  } occasion_t;

  state_t      state;
  occasion_t   occasion;
  logic [63:19] header;
  logic [7:0]  header_address;
  logic        header_last;
  trp_cfg_t    sampled;
  logic [10:0] beat_count;
  logic        open;
  logic        token_pending;   // measurement token not yet sent
  logic        token_aborted;
  logic        release_pending;
  logic        store_lent;
  logic [STREAMS-1:0] restart;

  // HEADER FIELDS
  logic [3:0]  tag;
  logic [11:0] length;
  logic [7:0]  address;
  logic [3:0]  trp;
  logic [4:0]  stream;
  logic [3:0]  symbol;
  logic        first_block;
  logic        last_block;
  logic [9:0]  sfn;
  logic [7:0]  slot;

  assign tag = header[63:60];
  assign length = header[59:48];
  assign address = header_address;
  assign trp = header[47:44];
  assign stream = header[47:43];
  assign symbol = header[42:39];
  assign first_block = header[38];
  assign last_block = header[37];
  assign sfn = header[36:27];
  assign slot = header[26:19];

  // LAYOUT CHECKS
  // A first block is checked against the configuration just sampled, any other
  // block against the descriptor of its occasion.
  logic        use_sampled;
  logic [1:0]  comb;
  logic [3:0]  k_offset;
  logic [3:0]  l_start;
  logic [8:0]  n_prb;
  logic [4:0]  index;
  logic        index_ok;
  logic [10:0] three_prb;
  logic [10:0] beats;
  logic        length_ok;
  logic        block_ok;
  logic [3:0]  kprime;
  logic [4:0]  offset_sum;
  logic [4:0]  offset_mod12;
  logic [3:0]  offset;

  assign use_sampled = state == FIRST_CHECK || state == FIRST_START;
  assign comb = use_sampled ? sampled.comb : desc.comb;
  assign k_offset = use_sampled ? sampled.k_offset : desc.k_offset;
  assign l_start = use_sampled ? sampled.l_start : desc.l_start;
  assign n_prb = use_sampled ? sampled.n_prb : desc.n_prb;

  assign index = {1'b0, symbol} - {1'b0, l_start};
  assign index_ok = !index[4] && index[3:0] < 4'd12;

  assign three_prb = {n_prb, 1'b0} + {2'b0, n_prb};
  always_comb begin
    case (comb)
      2'd0: beats = three_prb;
      2'd1: beats = (three_prb + 11'd1) >> 1;
      2'd2: beats = {2'b0, n_prb};
      default: beats = ({2'b0, n_prb} + 11'd1) >> 1;
    endcase
  end

  assign length_ok = length == {1'b0, beats};
  assign block_ok = index_ok && length_ok && (header_last == (beats == 11'd0));

  always_comb begin
    case (comb)
      2'd0: kprime = {3'b0, index[0]};
      2'd1: kprime = {2'b0, index[0], index[1]};
      2'd2: begin
        case (index[3:0])
          4'd0, 4'd6: kprime = 4'd0;
          4'd1, 4'd7: kprime = 4'd3;
          4'd2, 4'd8: kprime = 4'd1;
          4'd3, 4'd9: kprime = 4'd4;
          4'd4, 4'd10: kprime = 4'd2;
          default: kprime = 4'd5;
        endcase
      end
      default: begin
        case (index[3:0])
          4'd0: kprime = 4'd0;
          4'd1: kprime = 4'd6;
          4'd2: kprime = 4'd3;
          4'd3: kprime = 4'd9;
          4'd4: kprime = 4'd1;
          4'd5: kprime = 4'd7;
          4'd6: kprime = 4'd4;
          4'd7: kprime = 4'd10;
          4'd8: kprime = 4'd2;
          4'd9: kprime = 4'd8;
          4'd10: kprime = 4'd5;
          default: kprime = 4'd11;
        endcase
      end
    endcase
  end

  assign offset_sum = {1'b0, k_offset} + {1'b0, kprime};
  always_comb begin
    if (offset_sum >= 5'd24) begin
      offset_mod12 = offset_sum - 5'd24;
    end else if (offset_sum >= 5'd12) begin
      offset_mod12 = offset_sum - 5'd12;
    end else begin
      offset_mod12 = offset_sum;
    end
    case (comb)
      2'd0: offset = {3'b0, offset_sum[0]};
      2'd1: offset = {2'b0, offset_sum[1:0]};
      2'd2: offset = offset_mod12 >= 5'd6 ? 4'(offset_mod12 - 5'd6) : offset_mod12[3:0];
      default: offset = offset_mod12[3:0];
    endcase
  end

  // EVENTS
  logic slot_free;
  logic store_ok;
  logic pop;
  logic final_beat;
  logic framing_ok;
  logic header_error;
  logic abort_now;
  logic start;
  logic issue_read;
  logic issue_write;
  logic block_end;
  logic occasion_end;
  logic issue_token;
  logic release_now;

  assign slot_free = cmd_toggle == cmd_taken_toggle;
  assign store_ok = store_owner == OWNER_INGRESS && !store_lent;
  assign final_beat = beat_count == beats - 11'd1;
  assign framing_ok = fifo_last == final_beat;

  always_comb begin
    case (state)
      DISCARD, HEADER: fifo_ready = 1'b1;
      WRITE_DATA: fifo_ready = slot_free && !token_pending;
      RE_DATA: fifo_ready = accept;
      default: fifo_ready = 1'b0;
    endcase
    if (fe_rst_core) begin
      fifo_ready = 1'b0;
    end
  end

  assign pop = fifo_valid && fifo_ready;

  always_comb begin
    header_error = 1'b0;
    issue_read = 1'b0;
    case (state)
      DECODE: begin
        case (tag)
          TAG_NULL: header_error = length != 12'd0 || !header_last;
          TAG_READ: begin
            header_error = length != 12'd0 || !header_last;
            issue_read = !header_error && slot_free && !token_pending;
          end
          TAG_WRITE: header_error = length != 12'd1 || header_last;
          TAG_RE: header_error = !first_block && !(open && stream == desc.stream && block_ok);
          default: header_error = 1'b1;
        endcase
      end
      WRITE_DATA: header_error = pop && !fifo_last;
      FIRST_CHECK: header_error = !block_ok;
      RE_DATA: header_error = pop && !framing_ok;
      default: ;
    endcase
    if (fe_rst_core) begin
      header_error = 1'b0;
      issue_read = 1'b0;
    end
  end

  assign issue_write = state == WRITE_DATA && pop && fifo_last && !fe_rst_core;
  assign issue_token = token_pending && slot_free;
  assign start = state == FIRST_START && !token_pending && !release_pending && store_ok && pipeline_empty && !fe_rst_core;
  assign abort_now = open && (fe_rst_core || (state == FIRST_CHECK && block_ok) || (state == RE_DATA && header_error));

  // A block ends with its last payload beat, or with its header when it has
  // none. The occasion is complete when its last block ends, and a front-end
  // reset after that point no longer aborts it.
  always_comb begin
    case (state)
      DECODE: block_end = tag == TAG_RE && !first_block && !header_error && accept && beats == 11'd0;
      CLEAR: block_end = clear_row == 8'd255 && beats == 11'd0;
      RE_DATA: block_end = pop && framing_ok && final_beat;
      default: block_end = 1'b0;
    endcase
    if (fe_rst_core) begin
      block_end = 1'b0;
    end
  end

  assign occasion_end = block_end && last_block;
  assign release_now = release_pending && pipeline_empty;

  // PARSER STATE
  always_ff @(posedge clk) begin
    if (core_rst || fe_rst_core) begin
      state <= DISCARD;
    end else begin
      case (state)
        DISCARD: begin
          if (pop && fifo_last) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (pop) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (header_error) begin
            state <= header_last ? HEADER : DISCARD;
          end else if (tag == TAG_NULL || issue_read) begin
            state <= HEADER;
          end else if (tag == TAG_WRITE) begin
            state <= WRITE_DATA;
          end else if (tag == TAG_RE && first_block) begin
            state <= FIRST_WAIT;
          end else if (tag == TAG_RE && accept) begin
            state <= beats != 11'd0 ? RE_DATA : HEADER;
          end
        end
        WRITE_DATA: begin
          if (pop) begin
            state <= fifo_last ? HEADER : DISCARD;
          end
        end
        FIRST_WAIT: begin
          if (slot_free && !token_pending) begin
            state <= FIRST_CHECK;
          end
        end
        FIRST_CHECK: begin
          if (header_error) begin
            state <= header_last ? HEADER : DISCARD;
          end else begin
            state <= FIRST_START;
          end
        end
        FIRST_START: begin
          if (start) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (clear_row == 8'd255) begin
            state <= beats != 11'd0 ? RE_DATA : HEADER;
          end
        end
        RE_DATA: begin
          if (pop) begin
            if (!framing_ok) begin
              state <= fifo_last ? HEADER : DISCARD;
            end else if (final_beat) begin
              state <= HEADER;
            end
          end
        end
        default: state <= DISCARD;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER && pop) begin
      header <= fifo_data[63:19];
      header_address <= fifo_data[7:0];
      header_last <= fifo_last;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FIRST_WAIT) begin
      sampled <= trp_cfg[trp];
    end
  end

  always_ff @(posedge clk) begin
    if (state != RE_DATA) begin
      beat_count <= '0;
    end else if (pop) begin
      beat_count <= beat_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state != CLEAR) begin
      clear_row <= '0;
    end else begin
      clear_row <= clear_row + 8'd1;
    end
  end

  assign clear = state == CLEAR;
  assign flags_reset = start;

  // SEQUENCE JUMP
  // The jump of an occasion runs during the first rows of its store clear.
  assign jump = state == CLEAR && clear_row == 8'd0;
  assign start_prb = occasion.settings.start_prb;

  // FRONT PIPELINE TOKENS
  // A block's sequence start enters the pipeline ahead of its beats. A first
  // block sends it with the last row of the store clear, long after the jump
  // has ended.
  logic push_start;

  assign push_start = (state == DECODE && tag == TAG_RE && !first_block && !header_error && accept) ||
                      (state == CLEAR && clear_row == 8'd255);
  assign push_valid = push_start || (state == RE_DATA && pop && framing_ok);
  assign push_init = push_start;
  assign push_data = push_start ? {48'b0, offset, symbol, slot} : fifo_data;
  assign push_upper = !(final_beat && comb[0] && n_prb[0]);

  // OCCASION
  always_ff @(posedge clk) begin
    if (core_rst) begin
      open <= 1'b0;
      token_pending <= 1'b0;
      token_aborted <= 1'b0;
      release_pending <= 1'b0;
      store_lent <= 1'b0;
      ing_release <= 1'b0;
    end else begin
      ing_release <= release_now;
      if (start) begin
        open <= 1'b1;
      end else if (abort_now || occasion_end) begin
        open <= 1'b0;
      end
      if (abort_now || occasion_end) begin
        token_pending <= 1'b1;
        token_aborted <= abort_now;
      end else if (issue_token) begin
        token_pending <= 1'b0;
      end
      if (issue_token && !token_aborted) begin
        release_pending <= 1'b1;
      end else if (release_now) begin
        release_pending <= 1'b0;
      end
      if (release_now) begin
        store_lent <= 1'b1;
      end else if (store_owner != OWNER_INGRESS) begin
        store_lent <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      occasion <= '0;
    end else if (start) begin
      occasion.stream <= stream;
      occasion.sfn <= sfn;
      occasion.slot <= slot;
      occasion.settings <= sampled;
      occasion.restart <= restart[stream];
    end
  end

  always_comb begin
    desc = '0;
    desc.stream = occasion.stream;
    desc.sfn = occasion.sfn;
    desc.slot = occasion.slot;
    desc.seq_id = occasion.settings.seq_id;
    desc.comb = occasion.settings.comb;
    desc.k_offset = occasion.settings.k_offset;
    desc.l_start = occasion.settings.l_start;
    desc.n_prb = occasion.settings.n_prb;
    desc.ingress_shift = occasion.settings.ingress_shift;
    desc.window_word = occasion.settings.window_word;
    desc.restart = occasion.restart;
    desc.exponent = {2'b0, occasion.settings.ingress_shift};
    desc.rate_seed = occasion.settings.rate_seed;
    desc.occasions = occasion.settings.occasions;
  end

  // RESTART FLAGS
  // A write to any register of a TRP marks both of its streams. An aborted
  // occasion hands its flag back, since it changed no profile.
  logic [STREAMS-1:0] restart_set;
  logic [STREAMS-1:0] restart_clear;

  always_comb begin
    restart_set = '0;
    restart_clear = '0;
    if (issue_write && address[7:6] == 2'b01) begin
      restart_set[{address[5:2], 1'b0}] = 1'b1;
      restart_set[{address[5:2], 1'b1}] = 1'b1;
    end
    if (issue_token && token_aborted && desc.restart) begin
      restart_set[desc.stream] = 1'b1;
    end
    if (start) begin
      restart_clear[stream] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      restart <= '0;
    end else begin
      restart <= (restart & ~restart_clear) | restart_set;
    end
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cmd_toggle <= 1'b0;
      cmd <= '0;
    end else if (issue_token) begin
      cmd_toggle <= !cmd_toggle;
      cmd <= '0;
      cmd.kind <= CMD_MEASURE;
      cmd.stream <= desc.stream;
      cmd.sfn <= desc.sfn;
      cmd.slot <= desc.slot;
      cmd.aborted <= token_aborted;
    end else if (issue_write) begin
      cmd_toggle <= !cmd_toggle;
      cmd <= '0;
      cmd.kind <= CMD_WRITE;
      cmd.addr <= address;
      cmd.data <= fifo_data[31:0];
    end else if (issue_read) begin
      cmd_toggle <= !cmd_toggle;
      cmd <= '0;
      cmd.kind <= CMD_READ;
      cmd.addr <= address;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      header_errors <= '0;
      aborts <= '0;
    end else begin
      if (header_error) begin
        header_errors <= header_errors + 16'd1;
      end
      if (issue_token && token_aborted) begin
        aborts <= aborts + 16'd1;
      end
    end
  end

  assign busy = (state != DISCARD && state != HEADER) || !pipeline_empty || token_pending ||
                release_pending || store_lent;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(issue_token && (issue_write || issue_read)))
        else $error("two commands in one cycle");
      assert (!(token_pending && (abort_now || occasion_end)))
        else $error("second measurement token while one waits");
    end
  end

endmodule
