// Entry memory, 256 x 128

module acl_entry_ram (
  input  logic clk,
  input  logic scan_en,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Hold off writes in shift
  // The write registers sit in the scan chains, so a shift would otherwise write the rows that it passes through.
  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable & ~scan_en),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
