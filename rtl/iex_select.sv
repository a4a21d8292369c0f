// Oldest-first select

module iex_select #(
  parameter int ENTRIES = 24
) (
  input  logic [ENTRIES-1:0] request,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] older,
  output logic [ENTRIES-1:0] grant
);

  // grant each request that no older request blocks
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          blocked = blocked | (request[j] & older[j][i]);
        end
      end
      grant[i] = request[i] & ~blocked;
    end
  end

endmodule
