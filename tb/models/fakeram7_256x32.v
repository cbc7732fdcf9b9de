module fakeram7_256x32 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [31:0]  wd_in,
  output reg  [31:0]  rd_out
);

  reg [31:0] mem [0:255];
  integer    word;

  // A write replaces the whole word and returns the old one on rd_out. A
  // cycle with ce_in low keeps rd_out. An unknown enable or address on an
  // enabled cycle makes the read data and the whole array unknown.
  always @(posedge clk) begin
    case (ce_in)
      1'b0: begin
      end
      1'b1: begin
        case ({we_in, ^addr_in})
          2'b00, 2'b01: begin
            rd_out <= mem[addr_in];
          end
          2'b10, 2'b11: begin
            rd_out <= mem[addr_in];
            mem[addr_in] <= wd_in;
          end
          default: begin
            rd_out <= {32{1'bx}};
            for (word = 0; word < 256; word = word + 1)
              mem[word] <= {32{1'bx}};
          end
        endcase
      end
      default: begin
        rd_out <= {32{1'bx}};
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {32{1'bx}};
      end
    endcase
  end

endmodule
