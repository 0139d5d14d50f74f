// Single-port RAM model, 256 x 128, with a stuck cell in the age macro

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int STUCK_WORD = 37;
  localparam int STUCK_BIT = 79;

  logic [127:0] mem [256];
  logic [127:0] stuck_mask;

  // Break the instance under u_age_ram alone
  initial begin
    string path;
    path = $sformatf("%m");
    stuck_mask = '0;
    for (int index = 0; index + 9 <= path.len(); index++) begin
      if (path.substr(index, index + 8) == "u_age_ram") begin
        stuck_mask[STUCK_BIT] = 1'b1;
      end
    end
  end

  // Write replaces the word, with the stuck cell held at 0, and read is registered
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= (addr_in == 8'(STUCK_WORD)) ? (wd_in & ~stuck_mask) : wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
