// Sector blanking logic that the layout ECO adds between the registers of the release netlist.
module sector_blank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Bridge request, rebuilt from the outputs of its registers
  input  logic        bridge_reset_distributed,
  input  logic        apb_reset_on_clk,
  input  logic        core_reset_echo,
  input  logic        request_on_clk_n,
  input  logic        acknowledge_toggle_n,
  input  logic        request_write_n,
  input  logic [11:0] request_address_n,
  input  logic [31:0] request_write_data_n,

  // Register file
  input  logic        registers_reset_distributed,
  input  logic [24:0] read_data_old,
  output logic [24:0] read_data_new,

  // Spoke intake
  input  logic [11:0] in_azimuth_n,
  input  logic        compare_user_n,
  input  logic [7:0]  entry_user_n,
  input  logic [7:0]  entry_blanked_n,
  input  logic [2:0]  read_pointer_n,
  input  logic [3:0]  count_n,
  input  logic        entry_blanked_old,
  output logic        entry_blanked_new,
  input  logic        assembling_old,
  output logic        assembling_new
);

  localparam logic [11:0] ADDRESS_SECTOR_BLANK = 12'h01C;

  // The release's flops offer only QN, so each register output arrives inverted. The two resets are rebuilt as
  // the reset registers of the top give them, with the test-mode bypass.
  logic        core_reset_n;
  logic        reset_n;
  logic        request;
  logic        hit;
  logic [31:0] write_data;
  logic [11:0] in_azimuth;
  logic [7:0]  entry_user;
  logic [7:0]  entry_blanked;
  logic [2:0]  read_pointer;
  logic [3:0]  count;

  assign core_reset_n = test_mode ? rst_n : !bridge_reset_distributed;
  assign reset_n = test_mode ? rst_n : !registers_reset_distributed;
  assign request = core_reset_n & !apb_reset_on_clk & !core_reset_echo & (request_on_clk_n != acknowledge_toggle_n);
  assign hit = request & (~request_address_n == ADDRESS_SECTOR_BLANK);
  assign write_data = ~request_write_data_n;
  assign in_azimuth = ~in_azimuth_n;
  assign entry_user = ~entry_user_n;
  assign entry_blanked = ~entry_blanked_n;
  assign read_pointer = ~read_pointer_n;
  assign count = ~count_n;

  // SECTOR_BLANK REGISTER
  logic [11:0] sector_first;
  logic [11:0] sector_last;
  logic        sector_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sector_first <= '0;
      sector_last <= '0;
      sector_enable <= 1'b0;
    end else if (hit & !request_write_n) begin
      sector_first <= write_data[11:0];
      sector_last <= write_data[27:16];
      sector_enable <= write_data[31];
    end
  end

  // READ DATA
  // The release's read multiplexer gives 0 at this address, so the register joins the response by an OR.
  logic read_select;

  assign read_select = hit & request_write_n;
  assign read_data_new = read_data_old | ({25{read_select}} & {sector_enable, sector_last, sector_first});

  // SECTOR COMPARE
  logic in_sector;
  logic compare_blanked;

  assign in_sector = (sector_first <= sector_last)
                   ? (in_azimuth >= sector_first) & (in_azimuth <= sector_last)
                   : (in_azimuth >= sector_first) | (in_azimuth <= sector_last);

  always_ff @(posedge clk) begin
    compare_blanked <= sector_enable & in_sector;
  end

  // FIFO ENTRY AND ASSEMBLY
  // Bit 13 of a header entry is 0 in the release, so the blanked flag joins it by an OR. A blanked header at the
  // head of the FIFO clears the assembly, which the release would start.
  logic head_blanked;

  assign entry_blanked_new = entry_blanked_old | (!compare_user_n & compare_blanked);
  assign head_blanked = (count != 4'd0) & entry_user[read_pointer] & entry_blanked[read_pointer];
  assign assembling_new = assembling_old & !head_blanked;

endmodule
