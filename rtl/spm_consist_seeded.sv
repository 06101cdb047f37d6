module spm_consist_seeded (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic [7:0] id,
  input  logic       set,
  input  logic [7:0] next_id,
  output logic       seeded
);

  logic [255:0] flags;

  // a clear in the cycle of a set wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (clear) begin
      flags <= '0;
    end else if (set) begin
      flags[id] <= 1'b1;
    end
  end

  // Both nibbles of the identifier are decoded from the port into one-hot
  // registers beside the input register, so a port bit drives a decoder and
  // no select tree. The lookup needs no forwarding, because the flags already
  // hold the clears and sets of every earlier cycle. The registers read zero
  // until the first edge after reset, while every flag is still clear.
  logic [15:0] upper;
  logic [15:0] lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper <= '0;
      lower <= '0;
    end else begin
      upper <= 16'd1 << next_id[7:4];
      lower <= 16'd1 << next_id[3:0];
    end
  end

  always_comb begin
    seeded = 1'b0;
    for (int g = 0; g < 16; g++) begin
      for (int k = 0; k < 16; k++) begin
        seeded = seeded | (upper[g] & lower[k] & flags[16 * g + k]);
      end
    end
  end

endmodule
