// Repetition combining: read-modify-write of store words with the hazard stall.
module ingress_rmw
  import prs_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_rst,

  input  logic                             beat_valid,
  input  logic [1:0]                       re_valid,
  input  logic [1:0][17:0]                 re_i,
  input  logic [1:0][17:0]                 re_q,
  input  logic [1:0][10:0]                 re_word,
  input  logic [1:0][1:0]                  re_slot,
  output logic                             accept,

  input  logic                             clear,
  input  logic [7:0]                       clear_row,
  input  logic                             flags_reset,
  output logic                             big13,
  output logic                             big14,
  output logic                             busy,

  input  logic [BANKS-1:0][STORE_WORD-1:0] store_rdata,
  output logic [BANKS-1:0]                 ing_ce,
  output logic [BANKS-1:0]                 ing_we,
  output logic [BANKS-1:0][7:0]            ing_row,
  output logic [BANKS-1:0][STORE_WORD-1:0] ing_wdata
);

  localparam int STAGES = 4;  // read request to data in hand

  function automatic logic [2:0] bank_of(logic [10:0] word);
    return word[2:0] ^ word[5:3] ^ word[8:6] ^ {1'b0, word[10:9]};
  endfunction

  // ISSUE REGISTER
  logic [1:0]       pending;
  logic [1:0][17:0] issue_i;
  logic [1:0][17:0] issue_q;
  logic [1:0][10:0] issue_word;
  logic [1:0][1:0]  issue_slot;

  // READ-MODIFY-WRITE STAGES
  // Stage 0 drives the read request, stage 3 receives the word and stage 4
  // drives the write request.
  logic [STAGES-1:0][1:0]       stage_valid;
  logic [STAGES-1:0][1:0][17:0] stage_i;
  logic [STAGES-1:0][1:0][17:0] stage_q;
  logic [STAGES-1:0][1:0][10:0] stage_word;
  logic [STAGES-1:0][1:0][1:0]  stage_slot;
  logic [1:0][2:0]              data_bank;  // bank of stage 3
  logic [1:0]                   write_valid;
  logic [1:0][10:0]             write_word;
  logic [1:0][1:0]              write_slot;
  logic [1:0][127:0]            write_data;

  // ISSUE
  // A read waits while its word is still between read and write-back, since
  // the macro has no write mask and a second update would write back a stale
  // word. It also waits while its bank takes a write-back in the same cycle.
  // Two reads of one beat that fall into one bank go in two cycles.
  logic [1:0] issue_mask;
  logic [1:0] blocked;
  logic       issue;

  assign issue_mask = (pending == 2'b11 && bank_of(issue_word[0]) == bank_of(issue_word[1])) ? 2'b01 : pending;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      blocked[r] = 1'b0;
      for (int s = 0; s < STAGES - 1; s++) begin
        for (int l = 0; l < 2; l++) begin
          if (stage_valid[s][l] && stage_word[s][l] == issue_word[r]) begin
            blocked[r] = 1'b1;
          end
        end
      end
      for (int l = 0; l < 2; l++) begin
        if (stage_valid[STAGES - 1][l] && data_bank[l] == bank_of(issue_word[r])) begin
          blocked[r] = 1'b1;
        end
      end
    end
  end

  assign issue = (pending != 2'b00) && !(|(blocked & issue_mask));
  assign accept = pending == 2'b00 || (issue && issue_mask == pending);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pending <= '0;
    end else if (accept) begin
      pending <= beat_valid ? re_valid : 2'b00;
    end else if (issue) begin
      pending <= pending & ~issue_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      issue_i <= re_i;
      issue_q <= re_q;
      issue_word <= re_word;
      issue_slot <= re_slot;
    end
  end

  // PIPELINE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid <= '0;
      write_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue ? issue_mask : 2'b00};
      write_valid <= stage_valid[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_i <= {stage_i[STAGES-2:0], issue_i};
    stage_q <= {stage_q[STAGES-2:0], issue_q};
    stage_word <= {stage_word[STAGES-2:0], issue_word};
    stage_slot <= {stage_slot[STAGES-2:0], issue_slot};
    for (int l = 0; l < 2; l++) begin
      data_bank[l] <= bank_of(stage_word[STAGES-2][l]);
    end
  end

  // UPDATE
  logic [1:0][127:0] read_data;
  logic [1:0][31:0]  point;
  logic [1:0][17:0]  sum_i;
  logic [1:0][17:0]  sum_q;
  logic [1:0][15:0]  new_i;
  logic [1:0][15:0]  new_q;
  logic [1:0][127:0] updated;
  logic              found13;
  logic              found14;

  function automatic logic [15:0] sat16(logic [17:0] value);
    if ($signed(value) > 18'sd32767) begin
      return 16'h7FFF;
    end else if ($signed(value) < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic at_least(logic [15:0] value, int power);
    return $signed(value) >= $signed(16'(1 << power)) || $signed(value) <= -$signed(16'(1 << power));
  endfunction

  for (genvar l = 0; l < 2; l++) begin : update
    assign read_data[l] = store_rdata[data_bank[l]];
    assign point[l] = read_data[l][32 * stage_slot[STAGES-1][l] +: 32];
    assign sum_i[l] = 18'($signed(point[l][15:0])) + stage_i[STAGES-1][l];
    assign sum_q[l] = 18'($signed(point[l][31:16])) + stage_q[STAGES-1][l];
    assign new_i[l] = sat16(sum_i[l]);
    assign new_q[l] = sat16(sum_q[l]);
    // Each slot is chosen by its own compare: the synthesis reader mishandled
    // a variable part-select on the left-hand side here.
    for (genvar j = 0; j < 4; j++) begin : slot
      assign updated[l][32 * j +: 32] = (stage_slot[STAGES-1][l] == 2'(j)) ? {new_q[l], new_i[l]} : read_data[l][32 * j +: 32];
    end
  end

  always_ff @(posedge clk) begin
    write_word <= stage_word[STAGES-1];
    write_slot <= stage_slot[STAGES-1];
    write_data <= updated;
  end

  // LARGEST COMPONENT FLAGS
  // Taken from the write stage, one cycle after the update, to keep the
  // comparisons off the read-data path.
  logic [1:0][31:0] written;

  always_comb begin
    found13 = 1'b0;
    found14 = 1'b0;
    for (int l = 0; l < 2; l++) begin
      written[l] = write_data[l][32 * write_slot[l] +: 32];
      if (write_valid[l]) begin
        found13 |= at_least(written[l][15:0], 13) || at_least(written[l][31:16], 13);
        found14 |= at_least(written[l][15:0], 14) || at_least(written[l][31:16], 14);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || flags_reset) begin
      big13 <= 1'b0;
      big14 <= 1'b0;
    end else begin
      big13 <= big13 || found13;
      big14 <= big14 || found14;
    end
  end

  // STORE REQUESTS
  // Reads of stage 0 and writes never share a bank, by the issue rule above.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ing_ce[b] = clear;
      ing_we[b] = clear;
      ing_row[b] = clear ? clear_row : 8'd0;
      ing_wdata[b] = '0;
      for (int l = 0; l < 2; l++) begin
        if (stage_valid[0][l] && bank_of(stage_word[0][l]) == 3'(b)) begin
          ing_ce[b] = 1'b1;
          ing_row[b] |= stage_word[0][l][10:3];
        end
        if (write_valid[l] && bank_of(write_word[l]) == 3'(b)) begin
          ing_ce[b] = 1'b1;
          ing_we[b] = 1'b1;
          ing_row[b] |= write_word[l][10:3];
          ing_wdata[b] |= write_data[l];
        end
      end
    end
  end

  assign busy = pending != 2'b00 || (|stage_valid) || (|write_valid);

  // CHECKS
  // A write must never follow a younger read of its own word, or that read
  // returns the word before this update and its own write-back undoes it.
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      for (int l = 0; l < 2; l++) begin
        if (write_valid[l]) begin
          for (int s = 0; s < STAGES; s++) begin
            for (int m = 0; m < 2; m++) begin
              assert (!(stage_valid[s][m] && stage_word[s][m] == write_word[l]))
                else $error("stale write of store word %0d", write_word[l]);
            end
          end
        end
      end
      assert (!(stage_valid[0] == 2'b11 && bank_of(stage_word[0][0]) == bank_of(stage_word[0][1])))
        else $error("two reads in one bank");
      assert (!(clear && busy))
        else $error("store clear with operations in flight");
    end
  end

endmodule
