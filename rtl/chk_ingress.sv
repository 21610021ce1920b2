// ----------------------------------------------------------------------
// chk_ingress.sv   South input port and ingress FIFO
// ----------------------------------------------------------------------

module chk_ingress (
  // Fabric domain
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         fab_path_rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [5:0]   in_bytes,
  input  logic [31:0]  in_obj,
  input  logic [511:0] in_data,
  output logic [15:0]  drop_count_gray,

  // Core domain
  input  logic         core_clk,
  input  logic         core_path_rst_n,
  input  logic         shadow_loaded,
  output logic         ing_valid,
  input  logic         ing_ready,
  output logic [511:0] ing_data,
  output logic         ing_first,
  output logic         ing_last,
  output logic [5:0]   ing_bytes,
  output logic [31:0]  ing_obj
);

  localparam int DEPTH       = 64;
  localparam int PTR_WIDTH   = 7;
  localparam int WORD_WIDTH  = 552;
  localparam int RAM_COUNT   = 9;

  function automatic logic [PTR_WIDTH-1:0] binary_to_gray(input logic [PTR_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_WIDTH-1:0] gray_to_binary(input logic [PTR_WIDTH-1:0] gray);
    logic [PTR_WIDTH-1:0] binary;
    binary[PTR_WIDTH-1] = gray[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ====================================================================
  // Port registers, fabric domain
  // ====================================================================

  logic         ready_q;
  logic         beat_q;
  logic         first_q;
  logic         last_q;
  logic [5:0]   bytes_q;
  logic [31:0]  obj_q;
  logic [511:0] data_q;

  // Data flops load every cycle, so the port drives nothing but their D pins.
  always_ff @(posedge fab_clk) begin
    first_q <= in_first;
    last_q  <= in_last;
    bytes_q <= in_bytes;
    obj_q   <= in_obj;
    data_q  <= in_data;
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      beat_q <= 1'b0;
    end else begin
      beat_q <= in_valid && in_ready;
    end
  end

  // The ready flop is gated by both reset synchronizers, so that in_ready
  // falls as soon as either reset is asserted.
  assign in_ready = ready_q & fab_rst_n & fab_path_rst_n;

  // ====================================================================
  // Object framing and drops, fabric domain
  // ====================================================================

  logic        open;
  logic        dropping;
  logic        drop_start;
  logic [31:0] obj_open;
  logic [15:0] drop_count;
  logic        accept;
  logic        starts_object;
  logic        write_enable;

  // While dropping, only a beat with in_first ends the drop. Otherwise
  // in_first is not needed: the beat after a last beat starts an object.
  assign accept        = !dropping || first_q;
  assign starts_object = dropping || !open;
  assign write_enable  = beat_q && accept && fab_path_rst_n;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || !fab_path_rst_n) begin
      open       <= 1'b0;
      dropping   <= 1'b1;
      drop_start <= 1'b1;
    end else if (beat_q) begin
      if (accept) begin
        open       <= !last_q;
        dropping   <= 1'b0;
        drop_start <= 1'b1;
      end else begin
        drop_start <= last_q;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (write_enable && starts_object) begin
      obj_open <= obj_q;
    end
  end

  // Objects dropped, saturating
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      drop_count      <= '0;
      drop_count_gray <= '0;
    end else if (beat_q && !accept && drop_start && drop_count != 16'hFFFF) begin
      drop_count      <= drop_count + 16'd1;
      drop_count_gray <= (drop_count + 16'd1) ^ ((drop_count + 16'd1) >> 1);
    end
  end

  // ====================================================================
  // FIFO write side, fabric domain
  // ====================================================================

  logic [PTR_WIDTH-1:0]  write_ptr;
  logic [PTR_WIDTH-1:0]  write_gray;
  logic [PTR_WIDTH-1:0]  read_gray_sync;
  logic [PTR_WIDTH-1:0]  used;
  logic                  loaded_sync;
  logic [WORD_WIDTH-1:0] write_word;
  logic [PTR_WIDTH-1:0]  read_gray;

  chk_sync #(.WIDTH(PTR_WIDTH)) u_read_ptr_sync (
    .clk   (fab_clk),
    .rst_n (fab_path_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  chk_sync #(.WIDTH(1)) u_loaded_sync (
    .clk   (fab_clk),
    .rst_n (fab_path_rst_n),
    .d     (shadow_loaded),
    .q     (loaded_sync)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_path_rst_n) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_ptr  <= write_ptr + 1'b1;
      write_gray <= binary_to_gray(write_ptr + 1'b1);
    end
  end

  // Space for the beat in the port register, one that may be accepted in
  // this cycle and one more in the next cycle.
  assign used = write_ptr - gray_to_binary(read_gray_sync);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || !fab_path_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= loaded_sync && (32'(used) + 32'(beat_q) + 32'(ready_q) + 1 <= DEPTH);
    end
  end

  assign write_word = {starts_object ? obj_q : obj_open, bytes_q, last_q, starts_object, data_q};

  // ====================================================================
  // FIFO memory
  // ====================================================================

  logic [PTR_WIDTH-1:0]      read_ptr;
  logic                      read_enable;
  logic [RAM_COUNT*64-1:0]   ram_write;
  logic [RAM_COUNT*64-1:0]   ram_read;

  assign ram_write = {{(RAM_COUNT * 64 - WORD_WIDTH){1'b0}}, write_word};

  for (genvar i = 0; i < RAM_COUNT; i++) begin : g_ram
    chk_fifo_ram u_ram (
      .wclk  (fab_clk),
      .wen   (write_enable),
      .waddr (write_ptr[5:0]),
      .wdata (ram_write[64*i +: 64]),
      .rclk  (core_clk),
      .ren   (read_enable),
      .raddr (read_ptr[5:0]),
      .rdata (ram_read[64*i +: 64])
    );
  end

  // ====================================================================
  // FIFO read side, core domain
  // ====================================================================

  logic [PTR_WIDTH-1:0]  write_gray_sync;
  logic                  empty;
  logic                  read_valid;
  logic                  skid_valid;
  logic [WORD_WIDTH-1:0] skid_word;
  logic                  out_valid;
  logic [WORD_WIDTH-1:0] out_word;
  logic                  take;
  logic                  out_free;
  logic [1:0]            held_next;

  chk_sync #(.WIDTH(PTR_WIDTH)) u_write_ptr_sync (
    .clk   (core_clk),
    .rst_n (core_path_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign empty    = (read_gray == write_gray_sync);
  assign take     = out_valid && ing_ready;
  assign out_free = !out_valid || ing_ready;

  // Words held in the skid and output registers after this edge. A read is
  // started only when at most one is held, because the macro output does
  // not hold its word and must be taken on the next edge.
  assign held_next   = 2'(out_valid) + 2'(skid_valid) + 2'(read_valid) - 2'(take);
  assign read_enable = core_path_rst_n && !empty && (held_next <= 2'd1);

  always_ff @(posedge core_clk) begin
    if (!core_path_rst_n) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_ptr  <= read_ptr + 1'b1;
      read_gray <= binary_to_gray(read_ptr + 1'b1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_path_rst_n) begin
      read_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      read_valid <= read_enable;
      if (out_free) begin
        out_valid  <= skid_valid || read_valid;
        skid_valid <= skid_valid && read_valid;
      end else begin
        skid_valid <= skid_valid || read_valid;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_word <= skid_word;
      end else if (read_valid) begin
        out_word <= ram_read[WORD_WIDTH-1:0];
      end
    end
    if (read_valid && (skid_valid || !out_free)) begin
      skid_word <= ram_read[WORD_WIDTH-1:0];
    end
  end

  assign ing_valid = out_valid;
  assign ing_data  = out_word[511:0];
  assign ing_first = out_word[512];
  assign ing_last  = out_word[513];
  assign ing_bytes = out_word[519:514];
  assign ing_obj   = out_word[551:520];

endmodule
