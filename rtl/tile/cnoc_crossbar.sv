// ============================================================================
// cnoc_crossbar.sv : five-port AND-OR crossbar
// ============================================================================

module cnoc_crossbar
  import cnoc_pkg::*;
(
  input  logic [NUM_PORTS-1:0][ENTRY_WIDTH-1:0]  read_entry,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    xbar_select,
  output logic [NUM_PORTS-1:0][ENTRY_WIDTH-1:0]  send_entry
);

  // Ring outputs have no path from their own input port
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    always_comb begin
      send_entry[o] = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (o == PORT_LOCAL || i != o) begin
          send_entry[o] = send_entry[o] | ({ENTRY_WIDTH{xbar_select[o][i]}} & read_entry[i]);
        end
      end
    end
  end

endmodule
