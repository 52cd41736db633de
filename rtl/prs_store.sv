// Working store: eight banks, the owner state machine and the owner's port select.
module prs_store
  import prs_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_rst,
  output logic                             clk_req,

  input  logic [BANKS-1:0]                 ing_ce,
  input  logic [BANKS-1:0]                 ing_we,
  input  logic [BANKS-1:0][7:0]            ing_row,
  input  logic [BANKS-1:0][STORE_WORD-1:0] ing_wdata,
  input  logic [BANKS-1:0]                 ifft_ce,
  input  logic [BANKS-1:0]                 ifft_we,
  input  logic [BANKS-1:0][7:0]            ifft_row,
  input  logic [BANKS-1:0][STORE_WORD-1:0] ifft_wdata,
  input  logic [BANKS-1:0]                 readout_ce,
  input  logic [BANKS-1:0][7:0]            readout_row,
  output logic [BANKS-1:0][STORE_WORD-1:0] store_rdata,
  output logic [1:0]                       store_owner,

  input  logic                             ing_release,
  input  stream_desc_t                     ing_desc,
  output logic                             ifft_start,
  output stream_desc_t                     ifft_desc,
  input  logic                             ifft_done,
  input  logic [5:0]                       ifft_shift_sum,
  output logic                             readout_start,
  output stream_desc_t                     readout_desc,
  input  logic                             profile_ready,
  input  logic                             readout_done
);

  // OWNER STATE
  // A request in the cycle of a hand-over pulse still belongs to the old owner,
  // since the select below uses the registered owner.
  logic         readout_waiting;
  stream_desc_t desc;

  assign readout_start = readout_waiting & profile_ready;
  assign ifft_desc = desc;
  assign readout_desc = desc;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      store_owner <= OWNER_INGRESS;
      readout_waiting <= 1'b0;
      ifft_start <= 1'b0;
    end else begin
      ifft_start <= 1'b0;
      case (store_owner)
        OWNER_INGRESS: begin
          if (ing_release) begin
            store_owner <= OWNER_IFFT;
            ifft_start <= 1'b1;
          end
        end
        OWNER_IFFT: begin
          if (readout_start) begin
            store_owner <= OWNER_PROFILE;
            readout_waiting <= 1'b0;
          end else if (ifft_done) begin
            readout_waiting <= 1'b1;
          end
        end
        default: begin
          if (readout_done) begin
            store_owner <= OWNER_INGRESS;
          end
        end
      endcase
    end
  end

  // DESCRIPTOR
  always_ff @(posedge clk) begin
    if (core_rst) begin
      desc <= '0;
    end else if (store_owner == OWNER_INGRESS && ing_release) begin
      desc <= ing_desc;
    end else if (store_owner == OWNER_IFFT && ifft_done) begin
      desc.exponent <= desc.exponent + ifft_shift_sum;
    end
  end

  // PORT SELECT
  logic [BANKS-1:0]                 select_ce;
  logic [BANKS-1:0]                 select_we;
  logic [BANKS-1:0][7:0]            select_row;
  logic [BANKS-1:0][STORE_WORD-1:0] select_wdata;

  always_comb begin
    case (store_owner)
      OWNER_INGRESS: begin
        select_ce = ing_ce;
        select_we = ing_we;
        select_row = ing_row;
        select_wdata = ing_wdata;
      end
      OWNER_IFFT: begin
        select_ce = ifft_ce;
        select_we = ifft_we;
        select_row = ifft_row;
        select_wdata = ifft_wdata;
      end
      default: begin
        select_ce = readout_ce;
        select_we = '0;
        select_row = readout_row;
        select_wdata = '0;
      end
    endcase
  end

  // BANKS
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [BANKS-1:0] read_pending;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [7:0]            row;
    logic [STORE_WORD-1:0] wdata;
    logic [STORE_WORD-1:0] rdata;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
        read_pending[b] <= 1'b0;
      end else begin
        bank_ce[b] <= select_ce[b];
        bank_we[b] <= select_we[b];
        read_pending[b] <= bank_ce[b] & ~bank_we[b];
      end
    end

    always_ff @(posedge clk) begin
      if (select_ce[b]) begin
        row <= select_row[b];
        wdata <= select_wdata[b];
      end
    end

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (row),
      .wdata (wdata),
      .rdata (rdata)
    );

    always_ff @(posedge clk) begin
      if (read_pending[b]) begin
        store_rdata[b] <= rdata;
      end
    end
  end

  // CLOCK REQUEST
  logic owner_request;

  assign owner_request = store_owner != OWNER_INGRESS || ifft_start || ing_release || (|ing_ce);
  assign clk_req = owner_request || (|bank_ce) || (|read_pending);

endmodule
