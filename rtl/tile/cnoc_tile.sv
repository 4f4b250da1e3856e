// ============================================================================
// cnoc_tile.sv : router tile of the torus fabric
// ============================================================================

module cnoc_tile
  import cnoc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out,
  input  logic [1:0]            node_x,
  input  logic                  node_y,
  input  logic [1:0]            ring0_dir,
  input  logic [1:0]            ring1_dir,
  input  logic [1:0]            ring2_dir,
  input  logic [1:0]            ring3_dir,

  // Ring port 0
  input  logic                  ring0_in_valid,
  input  logic [1:0]            ring0_in_vc,
  input  logic                  ring0_in_head,
  input  logic                  ring0_in_tail,
  input  logic                  ring0_in_error,
  input  logic [2:0]            ring0_in_dest,
  input  logic [127:0]          ring0_in_data,
  input  logic [7:0]            ring0_in_cong,
  output logic [2:0]            ring0_in_credit,
  output logic                  ring0_out_valid,
  output logic [1:0]            ring0_out_vc,
  output logic                  ring0_out_head,
  output logic                  ring0_out_tail,
  output logic                  ring0_out_error,
  output logic [2:0]            ring0_out_dest,
  output logic [127:0]          ring0_out_data,
  output logic [7:0]            ring0_out_cong,
  input  logic [2:0]            ring0_out_credit,

  // Ring port 1
  input  logic                  ring1_in_valid,
  input  logic [1:0]            ring1_in_vc,
  input  logic                  ring1_in_head,
  input  logic                  ring1_in_tail,
  input  logic                  ring1_in_error,
  input  logic [2:0]            ring1_in_dest,
  input  logic [127:0]          ring1_in_data,
  input  logic [7:0]            ring1_in_cong,
  output logic [2:0]            ring1_in_credit,
  output logic                  ring1_out_valid,
  output logic [1:0]            ring1_out_vc,
  output logic                  ring1_out_head,
  output logic                  ring1_out_tail,
  output logic                  ring1_out_error,
  output logic [2:0]            ring1_out_dest,
  output logic [127:0]          ring1_out_data,
  output logic [7:0]            ring1_out_cong,
  input  logic [2:0]            ring1_out_credit,

  // Ring port 2
  input  logic                  ring2_in_valid,
  input  logic [1:0]            ring2_in_vc,
  input  logic                  ring2_in_head,
  input  logic                  ring2_in_tail,
  input  logic                  ring2_in_error,
  input  logic [2:0]            ring2_in_dest,
  input  logic [127:0]          ring2_in_data,
  input  logic [7:0]            ring2_in_cong,
  output logic [2:0]            ring2_in_credit,
  output logic                  ring2_out_valid,
  output logic [1:0]            ring2_out_vc,
  output logic                  ring2_out_head,
  output logic                  ring2_out_tail,
  output logic                  ring2_out_error,
  output logic [2:0]            ring2_out_dest,
  output logic [127:0]          ring2_out_data,
  output logic [7:0]            ring2_out_cong,
  input  logic [2:0]            ring2_out_credit,

  // Ring port 3
  input  logic                  ring3_in_valid,
  input  logic [1:0]            ring3_in_vc,
  input  logic                  ring3_in_head,
  input  logic                  ring3_in_tail,
  input  logic                  ring3_in_error,
  input  logic [2:0]            ring3_in_dest,
  input  logic [127:0]          ring3_in_data,
  input  logic [7:0]            ring3_in_cong,
  output logic [2:0]            ring3_in_credit,
  output logic                  ring3_out_valid,
  output logic [1:0]            ring3_out_vc,
  output logic                  ring3_out_head,
  output logic                  ring3_out_tail,
  output logic                  ring3_out_error,
  output logic [2:0]            ring3_out_dest,
  output logic [127:0]          ring3_out_data,
  output logic [7:0]            ring3_out_cong,
  input  logic [2:0]            ring3_out_credit,

  // Local port
  input  logic                  loc_in_valid,
  input  logic [1:0]            loc_in_vc,
  input  logic                  loc_in_head,
  input  logic                  loc_in_tail,
  input  logic                  loc_in_error,
  input  logic [2:0]            loc_in_dest,
  input  logic [127:0]          loc_in_data,
  output logic [2:0]            loc_in_credit,
  output logic                  loc_out_valid,
  output logic [1:0]            loc_out_vc,
  output logic                  loc_out_head,
  output logic                  loc_out_tail,
  output logic                  loc_out_error,
  output logic [2:0]            loc_out_dest,
  output logic [127:0]          loc_out_data,
  input  logic [2:0]            loc_out_credit
);

  logic reset;

  // Scan is stitched by the flow
  assign scan_out             = '0;

  // Synchronous reset, held off during scan. It is registered at the pin
  // because it fans out to every control flop of the tile.
  always_ff @(posedge clk) begin
    reset <= ~rst_n & ~test_mode;
  end

  // ---------------------------------------------------------------------------
  // Pin bundles, index 0 to 3 ring ports, 4 local
  // ---------------------------------------------------------------------------

  logic [NUM_PORTS-1:0]                         pin_in_valid;
  logic [NUM_PORTS-1:0][1:0]                    pin_in_vc;
  logic [NUM_PORTS-1:0]                         pin_in_head;
  logic [NUM_PORTS-1:0]                         pin_in_tail;
  logic [NUM_PORTS-1:0]                         pin_in_error;
  logic [NUM_PORTS-1:0][DEST_WIDTH-1:0]         pin_in_dest;
  logic [NUM_PORTS-1:0][DATA_WIDTH-1:0]         pin_in_data;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]            pin_in_credit;
  logic [NUM_PORTS-1:0]                         pin_out_valid;
  logic [NUM_PORTS-1:0][1:0]                    pin_out_vc;
  logic [NUM_PORTS-1:0]                         pin_out_head;
  logic [NUM_PORTS-1:0]                         pin_out_tail;
  logic [NUM_PORTS-1:0]                         pin_out_error;
  logic [NUM_PORTS-1:0][DEST_WIDTH-1:0]         pin_out_dest;
  logic [NUM_PORTS-1:0][DATA_WIDTH-1:0]         pin_out_data;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]            pin_out_credit;
  logic [RING_PORTS-1:0][CONG_WIDTH-1:0]        pin_in_cong;
  logic [RING_PORTS-1:0][CONG_WIDTH-1:0]        pin_out_cong;
  logic [RING_PORTS-1:0][1:0]                   pin_ring_dir;

  assign pin_in_valid[0]      = ring0_in_valid;
  assign pin_in_vc[0]         = ring0_in_vc;
  assign pin_in_head[0]       = ring0_in_head;
  assign pin_in_tail[0]       = ring0_in_tail;
  assign pin_in_error[0]      = ring0_in_error;
  assign pin_in_dest[0]       = ring0_in_dest;
  assign pin_in_data[0]       = ring0_in_data;
  assign ring0_in_credit      = pin_in_credit[0];
  assign ring0_out_valid      = pin_out_valid[0];
  assign ring0_out_vc         = pin_out_vc[0];
  assign ring0_out_head       = pin_out_head[0];
  assign ring0_out_tail       = pin_out_tail[0];
  assign ring0_out_error      = pin_out_error[0];
  assign ring0_out_dest       = pin_out_dest[0];
  assign ring0_out_data       = pin_out_data[0];
  assign pin_out_credit[0]    = ring0_out_credit;
  assign pin_in_cong[0]       = ring0_in_cong;
  assign ring0_out_cong       = pin_out_cong[0];
  assign pin_ring_dir[0]      = ring0_dir;

  assign pin_in_valid[1]      = ring1_in_valid;
  assign pin_in_vc[1]         = ring1_in_vc;
  assign pin_in_head[1]       = ring1_in_head;
  assign pin_in_tail[1]       = ring1_in_tail;
  assign pin_in_error[1]      = ring1_in_error;
  assign pin_in_dest[1]       = ring1_in_dest;
  assign pin_in_data[1]       = ring1_in_data;
  assign ring1_in_credit      = pin_in_credit[1];
  assign ring1_out_valid      = pin_out_valid[1];
  assign ring1_out_vc         = pin_out_vc[1];
  assign ring1_out_head       = pin_out_head[1];
  assign ring1_out_tail       = pin_out_tail[1];
  assign ring1_out_error      = pin_out_error[1];
  assign ring1_out_dest       = pin_out_dest[1];
  assign ring1_out_data       = pin_out_data[1];
  assign pin_out_credit[1]    = ring1_out_credit;
  assign pin_in_cong[1]       = ring1_in_cong;
  assign ring1_out_cong       = pin_out_cong[1];
  assign pin_ring_dir[1]      = ring1_dir;

  assign pin_in_valid[2]      = ring2_in_valid;
  assign pin_in_vc[2]         = ring2_in_vc;
  assign pin_in_head[2]       = ring2_in_head;
  assign pin_in_tail[2]       = ring2_in_tail;
  assign pin_in_error[2]      = ring2_in_error;
  assign pin_in_dest[2]       = ring2_in_dest;
  assign pin_in_data[2]       = ring2_in_data;
  assign ring2_in_credit      = pin_in_credit[2];
  assign ring2_out_valid      = pin_out_valid[2];
  assign ring2_out_vc         = pin_out_vc[2];
  assign ring2_out_head       = pin_out_head[2];
  assign ring2_out_tail       = pin_out_tail[2];
  assign ring2_out_error      = pin_out_error[2];
  assign ring2_out_dest       = pin_out_dest[2];
  assign ring2_out_data       = pin_out_data[2];
  assign pin_out_credit[2]    = ring2_out_credit;
  assign pin_in_cong[2]       = ring2_in_cong;
  assign ring2_out_cong       = pin_out_cong[2];
  assign pin_ring_dir[2]      = ring2_dir;

  assign pin_in_valid[3]      = ring3_in_valid;
  assign pin_in_vc[3]         = ring3_in_vc;
  assign pin_in_head[3]       = ring3_in_head;
  assign pin_in_tail[3]       = ring3_in_tail;
  assign pin_in_error[3]      = ring3_in_error;
  assign pin_in_dest[3]       = ring3_in_dest;
  assign pin_in_data[3]       = ring3_in_data;
  assign ring3_in_credit      = pin_in_credit[3];
  assign ring3_out_valid      = pin_out_valid[3];
  assign ring3_out_vc         = pin_out_vc[3];
  assign ring3_out_head       = pin_out_head[3];
  assign ring3_out_tail       = pin_out_tail[3];
  assign ring3_out_error      = pin_out_error[3];
  assign ring3_out_dest       = pin_out_dest[3];
  assign ring3_out_data       = pin_out_data[3];
  assign pin_out_credit[3]    = ring3_out_credit;
  assign pin_in_cong[3]       = ring3_in_cong;
  assign ring3_out_cong       = pin_out_cong[3];
  assign pin_ring_dir[3]      = ring3_dir;

  assign pin_in_valid[4]      = loc_in_valid;
  assign pin_in_vc[4]         = loc_in_vc;
  assign pin_in_head[4]       = loc_in_head;
  assign pin_in_tail[4]       = loc_in_tail;
  assign pin_in_error[4]      = loc_in_error;
  assign pin_in_dest[4]       = loc_in_dest;
  assign pin_in_data[4]       = loc_in_data;
  assign loc_in_credit        = pin_in_credit[4];
  assign loc_out_valid        = pin_out_valid[4];
  assign loc_out_vc           = pin_out_vc[4];
  assign loc_out_head         = pin_out_head[4];
  assign loc_out_tail         = pin_out_tail[4];
  assign loc_out_error        = pin_out_error[4];
  assign loc_out_dest         = pin_out_dest[4];
  assign loc_out_data         = pin_out_data[4];
  assign pin_out_credit[4]    = loc_out_credit;

  // ---------------------------------------------------------------------------
  // Route table and route computation
  // ---------------------------------------------------------------------------

  logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]        productive;
  logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]        escape_port;
  logic [NUM_ROUTERS-1:0]                       escape_y_tie;
  logic [NUM_ROUTERS-1:0]                       escape_crosses;
  logic [RING_PORTS-1:0]                        port_xplus;
  logic [RING_PORTS-1:0]                        port_yplus;
  logic [RING_PORTS-1:0]                        port_yminus;
  logic                                         node_x_odd;
  logic [RING_PORTS-1:0][CONG_WIDTH-1:0]        fold;
  logic [NUM_ROUTERS-1:0]                       choice_found;
  logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]        choice_port;
  logic [NUM_ROUTERS-1:0]                       choice_y_tie;
  logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]        fallback_port;
  logic [NUM_ROUTERS-1:0]                       fallback_y_tie;
  logic [NUM_PORTS-1:0]                         adaptive_free;
  logic                                         y_tie_granted;

  cnoc_route_table u_route_table (
    .clk            (clk),
    .reset          (reset),
    .node_x         (node_x),
    .node_y         (node_y),
    .ring_dir       (pin_ring_dir),
    .productive     (productive),
    .escape_port    (escape_port),
    .escape_y_tie   (escape_y_tie),
    .escape_crosses (escape_crosses),
    .port_xplus     (port_xplus),
    .port_yplus     (port_yplus),
    .port_yminus    (port_yminus),
    .node_x_odd     (node_x_odd)
  );

  cnoc_route_compute u_route_compute (
    .clk            (clk),
    .reset          (reset),
    .productive     (productive),
    .escape_port    (escape_port),
    .escape_y_tie   (escape_y_tie),
    .port_xplus     (port_xplus),
    .port_yplus     (port_yplus),
    .port_yminus    (port_yminus),
    .node_x_odd     (node_x_odd),
    .fold           (fold),
    .adaptive_free  (adaptive_free),
    .y_tie_granted  (y_tie_granted),
    .choice_found   (choice_found),
    .choice_port    (choice_port),
    .choice_y_tie   (choice_y_tie),
    .fallback_port  (fallback_port),
    .fallback_y_tie (fallback_y_tie)
  );

  // ---------------------------------------------------------------------------
  // Input ports
  // ---------------------------------------------------------------------------

  logic [INPUT_VCS-1:0]                         request_valid;
  logic [INPUT_VCS-1:0][NUM_PORTS-1:0]          request_port;
  logic [INPUT_VCS-1:0][NUM_VCS-1:0]            request_vc;
  logic [INPUT_VCS-1:0]                         request_y_tie;
  logic [INPUT_VCS-1:0]                         active;
  logic [INPUT_VCS-1:0][NUM_PORTS-1:0]          active_port;
  logic [INPUT_VCS-1:0][NUM_VCS-1:0]            active_vc;
  logic [INPUT_VCS-1:0]                         has_flit;
  logic [INPUT_VCS-1:0]                         front_tail;
  logic [INPUT_VCS-1:0]                         va_grant;
  logic [INPUT_VCS-1:0]                         sa_grant;
  logic [NUM_PORTS-1:0][ENTRY_WIDTH-1:0]        read_entry;
  logic [NUM_PORTS-1:0][COUNT_WIDTH+1:0]        occupancy;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_input
    cnoc_input_port #(
      .IS_LOCAL (p == PORT_LOCAL)
    ) u_input_port (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .link_valid     (pin_in_valid[p]),
      .link_vc        (pin_in_vc[p]),
      .link_head      (pin_in_head[p]),
      .link_tail      (pin_in_tail[p]),
      .link_error     (pin_in_error[p]),
      .link_dest      (pin_in_dest[p]),
      .link_data      (pin_in_data[p]),
      .link_credit    (pin_in_credit[p]),
      .choice_found   (choice_found),
      .choice_port    (choice_port),
      .choice_y_tie   (choice_y_tie),
      .fallback_port  (fallback_port),
      .fallback_y_tie (fallback_y_tie),
      .escape_crosses (escape_crosses),
      .request_valid  (request_valid[p*NUM_VCS +: NUM_VCS]),
      .request_port   (request_port[p*NUM_VCS +: NUM_VCS]),
      .request_vc     (request_vc[p*NUM_VCS +: NUM_VCS]),
      .request_y_tie  (request_y_tie[p*NUM_VCS +: NUM_VCS]),
      .active         (active[p*NUM_VCS +: NUM_VCS]),
      .active_port    (active_port[p*NUM_VCS +: NUM_VCS]),
      .active_vc      (active_vc[p*NUM_VCS +: NUM_VCS]),
      .has_flit       (has_flit[p*NUM_VCS +: NUM_VCS]),
      .front_tail     (front_tail[p*NUM_VCS +: NUM_VCS]),
      .va_grant       (va_grant[p*NUM_VCS +: NUM_VCS]),
      .sa_grant       (sa_grant[p*NUM_VCS +: NUM_VCS]),
      .read_entry     (read_entry[p]),
      .occupancy      (occupancy[p])
    );
  end

  assign y_tie_granted = |(va_grant & request_y_tie);

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------

  logic [NUM_PORTS-1:0][NUM_VCS-1:0]            output_free;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]            credit_ok;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]            output_taken;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]            consume;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]            release_vc;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]          xbar_select;
  logic [NUM_PORTS-1:0]                         send_valid;
  logic [NUM_PORTS-1:0][1:0]                    send_vc;
  logic [NUM_PORTS-1:0][ENTRY_WIDTH-1:0]        send_entry;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_adaptive_free
    assign adaptive_free[p] = output_free[p][VC_ADAPTIVE];
  end

  cnoc_vc_alloc u_vc_alloc (
    .clk           (clk),
    .reset         (reset),
    .request_valid (request_valid),
    .request_port  (request_port),
    .request_vc    (request_vc),
    .output_free   (output_free),
    .va_grant      (va_grant),
    .output_taken  (output_taken)
  );

  cnoc_switch_alloc u_switch_alloc (
    .clk           (clk),
    .reset         (reset),
    .active        (active),
    .active_port   (active_port),
    .active_vc     (active_vc),
    .has_flit      (has_flit),
    .front_tail    (front_tail),
    .request_valid (request_valid),
    .request_port  (request_port),
    .request_vc    (request_vc),
    .va_grant      (va_grant),
    .credit_ok     (credit_ok),
    .output_free   (output_free),
    .sa_grant      (sa_grant),
    .consume       (consume),
    .release_vc    (release_vc),
    .xbar_select   (xbar_select),
    .send_valid    (send_valid),
    .send_vc       (send_vc)
  );

  // ---------------------------------------------------------------------------
  // Crossbar and output ports
  // ---------------------------------------------------------------------------

  cnoc_crossbar u_crossbar (
    .read_entry  (read_entry),
    .xbar_select (xbar_select),
    .send_entry  (send_entry)
  );

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_output
    cnoc_output_port #(
      .IS_LOCAL (p == PORT_LOCAL)
    ) u_output_port (
      .clk         (clk),
      .reset       (reset),
      .consume     (consume[p]),
      .release_vc  (release_vc[p]),
      .taken       (output_taken[p]),
      .credit_ok   (credit_ok[p]),
      .free        (output_free[p]),
      .send_valid  (send_valid[p]),
      .send_vc     (send_vc[p]),
      .send_entry  (send_entry[p]),
      .link_valid  (pin_out_valid[p]),
      .link_vc     (pin_out_vc[p]),
      .link_head   (pin_out_head[p]),
      .link_tail   (pin_out_tail[p]),
      .link_error  (pin_out_error[p]),
      .link_dest   (pin_out_dest[p]),
      .link_data   (pin_out_data[p]),
      .link_credit (pin_out_credit[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Side-band congestion unit
  // ---------------------------------------------------------------------------

  cnoc_sideband u_sideband (
    .clk           (clk),
    .reset         (reset),
    .port_is_y     (port_yplus | port_yminus),
    .occupancy     (occupancy),
    .link_cong_in  (pin_in_cong),
    .link_cong_out (pin_out_cong),
    .fold          (fold)
  );

endmodule
