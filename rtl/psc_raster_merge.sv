// Raster merge of the four quadrant readouts into one image stream through a west and an east FIFO.
module psc_raster_merge
  import psc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             run,

  input  logic [3:0]       ras_valid,
  input  logic [3:0][31:0] ras_data,
  output logic [3:0]       ras_credit,

  output logic             m_axis_raster_tvalid,
  input  logic             m_axis_raster_tready,
  output logic [31:0]      m_axis_raster_tdata,
  output logic             m_axis_raster_tuser,
  output logic             m_axis_raster_tlast
);

  localparam int SLOT_BITS = $clog2(RASTER_CREDITS);

  logic reset;

  assign reset = !rst_n;

  // FRAME POSITION
  // Row Y takes 16 words of the west side and then 16 of the east. Rows 0 to 127 come from NW and NE,
  // rows 128 to 255 from SW and SE.
  logic [7:0]           row;
  logic [4:0]           column;
  logic                 side;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 first_beat;
  logic                 row_end;
  logic                 take;

  assign side = column[4];
  assign read_slot = {row[0], column[3:0]};
  assign first_beat = (row == 8'd0) & (column == 5'd0);
  assign row_end = column == 5'd31;

  always_ff @(posedge clk) begin
    if (reset) begin
      row <= '0;
      column <= '0;
    end else if (take) begin
      column <= column + 5'd1;
      if (row_end) begin
        row <= row + 8'd1;
      end
    end
  end

  // SIDE FIFOS
  // A quadrant sends 2,048 words a frame, a multiple of the depth, so its j-th word of the frame always
  // lands in slot j mod 32 of its side and a write pointer per quadrant is enough. North and south of a
  // side can both write in one cycle near the half switch, always to different slots. Every word was paid
  // for by a credit, so a write never finds its slot occupied.
  logic [3:0][SLOT_BITS-1:0]        write_pointer;
  logic [1:0][RASTER_CREDITS-1:0]   slot_valid;
  logic [31:0]                      slot_data [2][RASTER_CREDITS];
  logic [1:0][RASTER_CREDITS-1:0]   write_north;
  logic [1:0][RASTER_CREDITS-1:0]   write_south;
  logic [1:0][RASTER_CREDITS-1:0]   read_select;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < RASTER_CREDITS; j++) begin
        write_north[s][j] = ras_valid[s] & (write_pointer[s] == SLOT_BITS'(j));
        write_south[s][j] = ras_valid[s + 2] & (write_pointer[s + 2] == SLOT_BITS'(j));
        read_select[s][j] = (side == 1'(s)) & (read_slot == SLOT_BITS'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      slot_valid <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        write_pointer[q] <= write_pointer[q] + SLOT_BITS'(ras_valid[q]);
      end
      slot_valid <= (slot_valid & ~(read_select & {2 * RASTER_CREDITS{take}})) | write_north | write_south;
    end
  end

  // One clock gate per slot replaces the hold multiplexer in front of each of its 32 flops. The data
  // input is an AND-OR of the two writers, one cell a bit, because at most one of them writes a slot.
  for (genvar s = 0; s < 2; s++) begin : g_side
    for (genvar j = 0; j < RASTER_CREDITS; j++) begin : g_slot
      logic        slot_clk;
      logic [31:0] data;

      psc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_north[s][j] | write_south[s][j]),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data <= ({32{write_north[s][j]}} & ras_data[s]) | ({32{write_south[s][j]}} & ras_data[s + 2]);
      end

      assign slot_data[s][j] = data;
    end
  end

  // CREDITS
  // The merge owns every slot after reset and hands the first 32 of each side to NW and NE once all
  // partitions are initialized. A pop in row Y frees the slot for row Y + 2 (mod 256), so its credit goes
  // to the south quadrant when Y + 2 lies in the lower half.
  logic [SLOT_BITS:0] initial_grants;
  logic               granting;
  logic               primed;
  logic               refill_south;
  logic               pop_west;
  logic               pop_east;

  assign primed = initial_grants[SLOT_BITS];
  assign granting = run & !primed;
  assign refill_south = (row >= 8'd126) & (row < 8'd254);
  assign pop_west = take & !side;
  assign pop_east = take & side;

  always_ff @(posedge clk) begin
    if (reset) begin
      initial_grants <= '0;
      ras_credit <= '0;
    end else begin
      if (granting) begin
        initial_grants <= initial_grants + (SLOT_BITS+1)'(1);
      end
      ras_credit[0] <= granting | (pop_west & !refill_south);
      ras_credit[1] <= granting | (pop_east & !refill_south);
      ras_credit[2] <= pop_west & refill_south;
      ras_credit[3] <= pop_east & refill_south;
    end
  end

  // OUTPUT SKID
  // The FIFO side looks only at the skid register, so tready from the pins drives no more than the
  // load enables of the two output registers. No word is taken before the initial grants end, to keep
  // a grant and a refill credit from meeting on one quadrant in one cycle.
  logic        out_valid;
  logic        skid_valid;
  logic [33:0] skid;
  logic        out_free;
  logic [31:0] word;

  // The read is an AND-OR over a one-hot select, which maps to fewer cells than a 64-way multiplexer.
  always_comb begin
    word = '0;
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < RASTER_CREDITS; j++) begin
        word = word | ({32{read_select[s][j]}} & slot_data[s][j]);
      end
    end
  end

  assign take = primed & ((read_select & slot_valid) != '0) & !skid_valid;
  assign out_free = !out_valid | m_axis_raster_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      {m_axis_raster_tuser, m_axis_raster_tlast, m_axis_raster_tdata} <= skid_valid ? skid : {first_beat, row_end, word};
    end else if (take) begin
      skid <= {first_beat, row_end, word};
    end
  end

  assign m_axis_raster_tvalid = out_valid;

endmodule
