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

  // The lookup is split around the input register. A cycle ahead, the
  // sixteen flags that share the upper nibble of the identifier loaded next
  // are taken as this edge leaves them (cleared by a clear, and set by a set
  // of the same identifier), and the lower nibble then picks one. The result
  // equals flags[id] in every cycle, with half of the select on each side of
  // the register.
  logic [3:0]  next_group;
  logic [15:0] group;

  assign next_group = next_id[7:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        group[k] <= ~clear & (flags[{next_group, 4'(k)}] | (set & (id == {next_group, 4'(k)})));
      end
    end
  end

  assign seeded = group[id[3:0]];

endmodule
