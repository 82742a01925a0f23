// Truncate decision of the write allocation.
module tmux_alloc_decide (
  input  logic [9:0] selected_count,   // entries of the head's crossing in its bank
  input  logic [9:0] bank_pointer,     // next free entry of the head's bank
  output logic       truncate
);

  // BANK FULL
  assign truncate = bank_pointer >= 10'd512;

endmodule
