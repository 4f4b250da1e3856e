// ============================================================================
// cnoc_fabric_link_monitor.sv : routing and VC class at every tile port
// ============================================================================

module cnoc_fabric_link_monitor
  import cnoc_pkg::*;
  import cnoc_site_pkg::*;
  import cnoc_ref_pkg::*;
  import cnoc_fabric_tb_pkg::*;
(
  input logic                  clk,
  input logic                  ring_in_valid  [NUM_ROUTERS][RING_PORTS],
  input logic [1:0]            ring_in_vc     [NUM_ROUTERS][RING_PORTS],
  input logic                  ring_in_head   [NUM_ROUTERS][RING_PORTS],
  input logic [DATA_WIDTH-1:0] ring_in_data   [NUM_ROUTERS][RING_PORTS],
  input logic                  ring_out_valid [NUM_ROUTERS][RING_PORTS],
  input logic [1:0]            ring_out_vc    [NUM_ROUTERS][RING_PORTS],
  input logic                  ring_out_tail  [NUM_ROUTERS][RING_PORTS],
  input logic [DEST_WIDTH-1:0] ring_out_dest  [NUM_ROUTERS][RING_PORTS],
  input logic [DATA_WIDTH-1:0] ring_out_data  [NUM_ROUTERS][RING_PORTS],
  input logic                  tile_in_valid  [NUM_ROUTERS],
  input logic [1:0]            tile_in_vc     [NUM_ROUTERS],
  input logic                  tile_in_head   [NUM_ROUTERS],
  input logic [DATA_WIDTH-1:0] tile_in_data   [NUM_ROUTERS],
  input logic                  tile_out_valid [NUM_ROUTERS],
  input logic [1:0]            tile_out_vc    [NUM_ROUTERS],
  input logic                  tile_out_tail  [NUM_ROUTERS],
  input logic [DEST_WIDTH-1:0] tile_out_dest  [NUM_ROUTERS],
  input logic [DATA_WIDTH-1:0] tile_out_data  [NUM_ROUTERS]
);

  // Input port and VC (port * 4 + vc) of every tagged packet inside a tile,
  // keyed by router and packet key
  int arrival [longint];

  initial begin
    link_monitor_on = 1'b1;
  end

  function automatic straps_t tile_straps(int r);
    straps_t value;
    value.node_x = 2'(r % 4);
    value.node_y = 1'(r / 4);
    for (int k = 0; k < RING_PORTS; k++) begin
      value.ring_dir[k] = RING_DIR[r][k];
    end
    return value;
  endfunction

  // Packet key of a tagged payload, -1 for a pattern flit or a closing tail
  function automatic int packet_key(logic [DATA_WIDTH-1:0] data);
    logic [DATA_WIDTH-1:0] plain;
    plain = data[DATA_WIDTH-1] ? ~data : data;
    if ($isunknown(plain) || plain[126] != 1'b1) begin
      return -1;
    end
    return fabric_board::make_key(int'(plain[125:123]), int'(plain[120:97]));
  endfunction

  function automatic longint place(int r, int key);
    return (longint'(r) << 32) | longint'(key);
  endfunction

  function automatic void arrive(int r, int port, int vc, bit head, logic [DATA_WIDTH-1:0] data);
    int key;
    key = packet_key(data);
    if (head && key >= 0) begin
      arrival[place(r, key)] = port * 4 + vc;
    end
  endfunction

  function automatic void leave(int r, int port, int vc, bit tail, int dest,
                                logic [DATA_WIDTH-1:0] data);
    int    key;
    int    in_port;
    int    in_vc;
    string reason;
    key = packet_key(data);
    if (key < 0) begin
      return;
    end
    if (!arrival.exists(place(r, key))) begin
      fail($sformatf("link monitor: packet %0d.%0d left router %0d port %0d with no head seen arriving",
                     key >> SEQ_WIDTH, key & 'hFFFFFF, r, port));
      return;
    end
    in_port = arrival[place(r, key)] / 4;
    in_vc   = arrival[place(r, key)] % 4;
    if (!legal_route(tile_straps(r), in_port, in_vc, dest, port, vc, reason)) begin
      fail($sformatf("link monitor: packet %0d.%0d at router %0d from port %0d VC %0d to port %0d VC %0d: %s",
                     key >> SEQ_WIDTH, key & 'hFFFFFF, r, in_port, in_vc, port, vc, reason));
    end
    if (port != PORT_LOCAL && vc != 2) begin
      escape_link_flits++;
      if (crosses_dateline(r % 4, int'(RING_DIR[r][port]))) begin
        dateline_escape_flits[r][port]++;
      end
    end
    if (tail) begin
      arrival.delete(place(r, key));
    end
  endfunction

  // Departures first, so that a packet that passes a tile in the same cycle
  // as its next one arrives is never confused
  always @(posedge clk) begin
    if (judging) begin
      for (int r = 0; r < NUM_ROUTERS; r++) begin
        for (int k = 0; k < RING_PORTS; k++) begin
          if (ring_out_valid[r][k] === 1'b1) begin
            leave(r, k, int'(ring_out_vc[r][k]), ring_out_tail[r][k], int'(ring_out_dest[r][k]),
                  ring_out_data[r][k]);
          end
        end
        if (tile_out_valid[r] === 1'b1) begin
          leave(r, PORT_LOCAL, int'(tile_out_vc[r]), tile_out_tail[r], int'(tile_out_dest[r]),
                tile_out_data[r]);
        end
      end
      for (int r = 0; r < NUM_ROUTERS; r++) begin
        for (int k = 0; k < RING_PORTS; k++) begin
          if (ring_in_valid[r][k] === 1'b1) begin
            arrive(r, k, int'(ring_in_vc[r][k]), ring_in_head[r][k], ring_in_data[r][k]);
          end
        end
        if (tile_in_valid[r] === 1'b1) begin
          arrive(r, PORT_LOCAL, int'(tile_in_vc[r]), tile_in_head[r], tile_in_data[r]);
        end
      end
    end
  end

endmodule

bind cnoc_fabric cnoc_fabric_link_monitor u_link_monitor (.*);
