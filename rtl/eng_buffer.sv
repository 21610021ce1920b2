// ----------------------------------------------------------------------
// eng_buffer.sv   Two segment slots and the hash read port
// ----------------------------------------------------------------------

module eng_buffer #(
  parameter int POSITIONS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,
  input  logic                     test_mode,

  input  logic                     wr_valid,
  input  logic                     wr_slot,
  input  logic [7:0]               wr_row,
  input  logic [511:0]             wr_data,
  input  logic                     warm_valid,
  input  logic                     warm_slot,

  input  logic                     rd_issue,
  input  logic                     rd_slot,
  input  logic                     rd_warm,
  input  logic [9:0]               rd_word,
  input  logic [1:0]               rd_piece,
  input  eng_pkg::chunk_tag_t      rd_tag,

  output logic                     out_valid,
  output eng_pkg::chunk_tag_t      out_tag,
  output logic [8*POSITIONS-1:0]   out_bytes
);

  localparam int WIDTH = 8 * POSITIONS;

  logic [1:0][3:0]         ram_ce;
  logic [1:0][3:0]         ram_we;
  logic [1:0][3:0][7:0]    ram_addr;
  logic [1:0][3:0]         ram_ce_q;
  logic [1:0][3:0]         ram_we_q;
  logic [1:0][3:0][7:0]    ram_addr_q;
  logic [511:0]            ram_wdata_q;
  logic [1:0][3:0][127:0]  ram_rdata;
  logic [1:0][255:0]       warm_q;

  logic                    issue_valid;
  logic                    issue_slot;
  logic [1:0]              issue_macro;
  logic                    issue_warm;
  logic [1:0]              issue_piece;
  eng_pkg::chunk_tag_t     issue_tag;

  logic                    sel_valid;
  logic                    sel_slot;
  logic [1:0]              sel_macro;
  logic                    sel_warm;
  logic [1:0]              sel_piece;
  eng_pkg::chunk_tag_t     sel_tag;

  logic [127:0]            word_data;
  logic [WIDTH-1:0]        piece_data;
  logic [WIDTH-1:0]        warm_data;

  // ------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------

  // A beat write takes all four macros of its slot and wins over a read
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 4; m++) begin
        ram_we[s][m] = wr_valid && (wr_slot == s[0]);
        ram_ce[s][m] = ram_we[s][m] || (rd_issue && (rd_slot == s[0]) && (rd_word[1:0] == m[1:0]));
        ram_addr[s][m] = ram_we[s][m] ? wr_row : rd_word[9:2];
      end
    end
  end

  // Every macro input comes straight from a register, because the
  // macro setup time leaves no room for the write and read arbitration.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce_q <= '0;
    end else begin
      ram_ce_q <= ram_ce;
    end
  end

  always_ff @(posedge clk) begin
    ram_we_q    <= ram_we;
    ram_addr_q  <= ram_addr;
    ram_wdata_q <= wr_data;
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar m = 0; m < 4; m++) begin : g_macro
      eng_buf_ram u_ram (
        .clk   (clk),
        .ce    (ram_ce_q[s][m] && !test_mode),
        .we    (ram_we_q[s][m]),
        .addr  (ram_addr_q[s][m]),
        .wdata (ram_wdata_q[128*m +: 128]),
        .rdata (ram_rdata[s][m])
      );
    end
  end

  // ------------------------------------------------------------------
  // Warm-up bytes
  // ------------------------------------------------------------------

  // Only the last 32 bytes of the warm-up beat reach the hash window
  always_ff @(posedge clk) begin
    if (warm_valid) begin
      warm_q[warm_slot] <= wr_data[511:256];
    end
  end

  // ------------------------------------------------------------------
  // Read select
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      issue_valid <= 1'b0;
      sel_valid   <= 1'b0;
    end else begin
      issue_valid <= rd_issue;
      sel_valid   <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_slot  <= rd_slot;
    issue_macro <= rd_word[1:0];
    issue_warm  <= rd_warm;
    issue_piece <= rd_piece;
    issue_tag   <= rd_tag;
    sel_slot    <= issue_slot;
    sel_macro   <= issue_macro;
    sel_warm    <= issue_warm;
    sel_piece   <= issue_piece;
    sel_tag     <= issue_tag;
  end

  assign word_data = ram_rdata[sel_slot][sel_macro];

  always_comb begin
    piece_data = word_data[WIDTH-1:0];
    warm_data = warm_q[sel_slot][WIDTH-1:0];
    for (int k = 1; k < 32 / POSITIONS; k++) begin
      if (sel_piece == k[1:0]) begin
        piece_data = word_data[(WIDTH*k) % 128 +: WIDTH];
        warm_data = warm_q[sel_slot][WIDTH*k +: WIDTH];
      end
    end
  end

  // ------------------------------------------------------------------
  // Read register
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag   <= sel_tag;
    out_bytes <= sel_warm ? warm_data : piece_data;
  end

endmodule
