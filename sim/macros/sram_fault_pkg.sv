// Faults that the testbench plants in the behavioural SRAM models.
package sram_fault_pkg;

  // TAG REGISTER FILE
  // Each new value of regfile_flip_request inverts regfile_flip_bits in row regfile_flip_row of
  // every fakeregfile_64x64 whose row holds regfile_flip_value under regfile_flip_mask. The
  // testbench matches on content because the model has no instance name, and nothing changes
  // until it sets the bits and counts the request up.
  int unsigned regfile_flip_request = 0;
  logic [5:0]  regfile_flip_row     = '0;
  logic [63:0] regfile_flip_mask    = '0;
  logic [63:0] regfile_flip_value   = '0;
  logic [63:0] regfile_flip_bits    = '0;

endpackage
