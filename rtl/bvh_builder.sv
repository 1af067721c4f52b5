module bvh_builder
  import bvh_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // primitive stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [1:0]   in_keep,
  input  logic         in_last,

  // node stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [1:0]   out_keep,
  output logic [63:0]  out_index,
  output logic         out_last,
  output logic [31:0]  out_root,

  // configuration ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // load bus payload and rebased record widths
  localparam int LOAD_WIDTH = 557;
  localparam int STREAM_WIDTH = 289;

  // the node streams' valids are copied once for each slice of about 58 bits
  localparam int STREAM_SLICES = 5;

  // resets
  logic rst_main_n;
  logic rst_ring_n;

  bvh_reset_sync u_reset_main (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_main_n)
  );

  bvh_reset_sync u_reset_ring (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_ring_n)
  );

  // configuration ring
  logic [5:0]  settings_lane_enable;
  logic [7:0]  settings_max_chunk;
  logic        settings_fresh;
  logic        status_write;
  logic [2:0]  status_flags;
  logic [8:0]  status_chunks;
  logic [23:0] status_prims;
  logic [31:0] status_root;

  bvh_config u_config (
    .clk                  (clk),
    .rst_n                (rst_main_n),
    .ring_clk             (ring_clk),
    .ring_rst_n           (rst_ring_n),
    .ring_in              (ring_in),
    .ring_out             (ring_out),
    .ring_shift           (ring_shift),
    .ring_capture         (ring_capture),
    .ring_update          (ring_update),
    .settings_lane_enable (settings_lane_enable),
    .settings_max_chunk   (settings_max_chunk),
    .settings_fresh       (settings_fresh),
    .status_write         (status_write),
    .status_flags         (status_flags),
    .status_chunks        (status_chunks),
    .status_prims         (status_prims),
    .status_root          (status_root)
  );

  // input port
  logic         build_end;
  logic         settings_hold;
  logic         beat_valid;
  logic         beat_ready;
  logic [511:0] beat_data;
  logic [1:0]   beat_keep;
  logic         beat_last;

  bvh_in_port u_in_port (
    .clk            (clk),
    .rst_n          (rst_main_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_keep        (in_keep),
    .in_last        (in_last),
    .settings_fresh (settings_fresh),
    .build_end      (build_end),
    .settings_hold  (settings_hold),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_keep      (beat_keep),
    .beat_last      (beat_last)
  );

  // distributor
  logic [5:0]   lane_enable;
  logic [5:0]   head_valid;
  logic [511:0] head_data;
  logic [1:0]   head_keep;
  logic         head_last;
  logic         head_first;
  logic         head_parity;
  logic [7:0]   head_seq;
  logic [15:0]  head_leaf_base;
  logic [15:0]  head_node_base;
  logic [5:0]   credit_return;
  logic [5:0]   root_release;
  logic         build_start;
  logic         split_valid;
  logic [7:0]   split_seq;
  logic [5:0]   split_value;
  logic         close_valid;
  logic [8:0]   close_chunks;
  logic         close_overflow;
  logic [31:0]  close_node_base;

  bvh_distributor u_distributor (
    .clk                  (clk),
    .rst_n                (rst_main_n),
    .scan_en              (scan_en),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_data            (beat_data),
    .beat_keep            (beat_keep),
    .beat_last            (beat_last),
    .settings_hold        (settings_hold),
    .settings_lane_enable (settings_lane_enable),
    .settings_max_chunk   (settings_max_chunk),
    .lane_enable          (lane_enable),
    .ld_valid             (head_valid),
    .ld_data              (head_data),
    .ld_keep              (head_keep),
    .ld_last              (head_last),
    .ld_first             (head_first),
    .ld_parity            (head_parity),
    .ld_seq               (head_seq),
    .ld_leaf_base         (head_leaf_base),
    .ld_node_base         (head_node_base),
    .credit_return        (credit_return),
    .root_release         (root_release),
    .build_start          (build_start),
    .split_valid          (split_valid),
    .split_seq            (split_seq),
    .split_value          (split_value),
    .close_valid          (close_valid),
    .close_chunks         (close_chunks),
    .close_overflow       (close_overflow),
    .close_node_base      (close_node_base),
    .build_end            (build_end),
    .status_flags         (status_flags),
    .status_chunks        (status_chunks),
    .status_prims         (status_prims)
  );

  // load bus, west branch to lanes 1, 0 and the north-west arm, east branch to lanes 2 and 3
  logic [LOAD_WIDTH-1:0] head_payload;
  logic [5:0]            lane_credit;
  logic [5:0]            lane_release;
  logic [3:0]            west1_valid;
  logic [2:0]            west2_valid;
  logic [1:0]            north_valid;
  logic [1:0]            east1_valid;
  logic                  east2_valid;
  logic [LOAD_WIDTH-1:0] west1_payload;
  logic [LOAD_WIDTH-1:0] west2_payload;
  logic [LOAD_WIDTH-1:0] north_payload;
  logic [LOAD_WIDTH-1:0] east1_payload;
  logic [LOAD_WIDTH-1:0] east2_payload;
  logic [3:0]            west1_credit;
  logic [2:0]            west2_credit;
  logic [1:0]            north_credit;
  logic [1:0]            east1_credit;
  logic                  east2_credit;
  logic [3:0]            west1_release;
  logic [2:0]            west2_release;
  logic [1:0]            north_release;
  logic [1:0]            east1_release;
  logic                  east2_release;

  assign head_payload = {head_node_base, head_leaf_base, head_seq, head_parity, head_first, head_last, head_keep, head_data};

  // west vectors hold lanes 5, 4, 0, 1 and east vectors lanes 3, 2, from the top bit down
  assign credit_return = {west1_credit[3:2], east1_credit, west1_credit[0], west1_credit[1]};
  assign root_release = {west1_release[3:2], east1_release, west1_release[0], west1_release[1]};

  bvh_load_stage #(
    .WIDTH (LOAD_WIDTH),
    .LANES (4)
  ) u_load_west1 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .scan_en     (scan_en),
    .valid_in    ({head_valid[5:4], head_valid[0], head_valid[1]}),
    .payload_in  (head_payload),
    .valid_out   (west1_valid),
    .payload_out (west1_payload),
    .credit_in   ({west2_credit, lane_credit[1]}),
    .release_in  ({west2_release, lane_release[1]}),
    .credit_out  (west1_credit),
    .release_out (west1_release)
  );

  bvh_load_stage #(
    .WIDTH (LOAD_WIDTH),
    .LANES (3)
  ) u_load_west2 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .scan_en     (scan_en),
    .valid_in    (west1_valid[3:1]),
    .payload_in  (west1_payload),
    .valid_out   (west2_valid),
    .payload_out (west2_payload),
    .credit_in   ({north_credit, lane_credit[0]}),
    .release_in  ({north_release, lane_release[0]}),
    .credit_out  (west2_credit),
    .release_out (west2_release)
  );

  bvh_load_stage #(
    .WIDTH (LOAD_WIDTH),
    .LANES (2)
  ) u_load_north (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .scan_en     (scan_en),
    .valid_in    (west2_valid[2:1]),
    .payload_in  (west2_payload),
    .valid_out   (north_valid),
    .payload_out (north_payload),
    .credit_in   (lane_credit[5:4]),
    .release_in  (lane_release[5:4]),
    .credit_out  (north_credit),
    .release_out (north_release)
  );

  bvh_load_stage #(
    .WIDTH (LOAD_WIDTH),
    .LANES (2)
  ) u_load_east1 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .scan_en     (scan_en),
    .valid_in    (head_valid[3:2]),
    .payload_in  (head_payload),
    .valid_out   (east1_valid),
    .payload_out (east1_payload),
    .credit_in   ({east2_credit, lane_credit[2]}),
    .release_in  ({east2_release, lane_release[2]}),
    .credit_out  (east1_credit),
    .release_out (east1_release)
  );

  bvh_load_stage #(
    .WIDTH (LOAD_WIDTH),
    .LANES (1)
  ) u_load_east2 (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .scan_en     (scan_en),
    .valid_in    (east1_valid[1]),
    .payload_in  (east1_payload),
    .valid_out   (east2_valid),
    .payload_out (east2_payload),
    .credit_in   (lane_credit[3]),
    .release_in  (lane_release[3]),
    .credit_out  (east2_credit),
    .release_out (east2_release)
  );

  // lane taps
  logic [5:0]            tap_valid;
  logic [LOAD_WIDTH-1:0] tap_payload [NUM_LANES];

  assign tap_valid = {north_valid, east2_valid, east1_valid[0], west1_valid[0], west2_valid[0]};
  assign tap_payload[0] = west2_payload;
  assign tap_payload[1] = west1_payload;
  assign tap_payload[2] = east1_payload;
  assign tap_payload[3] = east2_payload;
  assign tap_payload[4] = north_payload;
  assign tap_payload[5] = north_payload;

  // tap fields
  logic [15:0]  tap_node_base [NUM_LANES];
  logic [15:0]  tap_leaf_base [NUM_LANES];
  logic [7:0]   tap_seq [NUM_LANES];
  logic [5:0]   tap_parity;
  logic [5:0]   tap_first;
  logic [5:0]   tap_last;
  logic [1:0]   tap_keep [NUM_LANES];
  logic [511:0] tap_data [NUM_LANES];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_tap
    assign {tap_node_base[lane], tap_leaf_base[lane], tap_seq[lane], tap_parity[lane], tap_first[lane], tap_last[lane], tap_keep[lane], tap_data[lane]} = tap_payload[lane];
  end

  // lane resets
  // Each lane takes the main reset through a register of its own placed beside it, so the wire from
  // the synchroniser gets a whole cycle. The registers are kept apart through synthesis. They clear
  // from the reset pin, as the synchroniser does, so that a lane is held from the moment the pin is,
  // and take the main reset a cycle late. A register that only sampled the main reset left each lane
  // out of reset at the first clock edge after power-up, with whatever state its registers came up in.
  logic [NUM_LANES-1:0] lane_rst_n;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        lane_rst_n[lane] <= 1'b0;
      else
        lane_rst_n[lane] <= rst_main_n;
  end

  // lanes
  logic [5:0]   nd_valid;
  logic [5:0]   nd_ready;
  logic [255:0] nd_data [NUM_LANES];
  logic [7:0]   nd_index [NUM_LANES];
  logic [5:0]   nd_parity;
  logic [5:0]   nd_root;

  bvh_lane u_lane0 (
    .clk        (clk),
    .rst_n      (lane_rst_n[0]),
    .ld_valid   (tap_valid[0]),
    .ld_data    (tap_data[0]),
    .ld_keep    (tap_keep[0]),
    .ld_last    (tap_last[0]),
    .ld_credit  (lane_credit[0]),
    .nd_valid   (nd_valid[0]),
    .nd_ready   (nd_ready[0]),
    .nd_data    (nd_data[0]),
    .nd_index   (nd_index[0]),
    .nd_parity  (nd_parity[0]),
    .nd_root    (nd_root[0]),
    .cfg_enable (lane_enable[0]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  bvh_lane u_lane1 (
    .clk        (clk),
    .rst_n      (lane_rst_n[1]),
    .ld_valid   (tap_valid[1]),
    .ld_data    (tap_data[1]),
    .ld_keep    (tap_keep[1]),
    .ld_last    (tap_last[1]),
    .ld_credit  (lane_credit[1]),
    .nd_valid   (nd_valid[1]),
    .nd_ready   (nd_ready[1]),
    .nd_data    (nd_data[1]),
    .nd_index   (nd_index[1]),
    .nd_parity  (nd_parity[1]),
    .nd_root    (nd_root[1]),
    .cfg_enable (lane_enable[1]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  bvh_lane u_lane2 (
    .clk        (clk),
    .rst_n      (lane_rst_n[2]),
    .ld_valid   (tap_valid[2]),
    .ld_data    (tap_data[2]),
    .ld_keep    (tap_keep[2]),
    .ld_last    (tap_last[2]),
    .ld_credit  (lane_credit[2]),
    .nd_valid   (nd_valid[2]),
    .nd_ready   (nd_ready[2]),
    .nd_data    (nd_data[2]),
    .nd_index   (nd_index[2]),
    .nd_parity  (nd_parity[2]),
    .nd_root    (nd_root[2]),
    .cfg_enable (lane_enable[2]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  bvh_lane u_lane3 (
    .clk        (clk),
    .rst_n      (lane_rst_n[3]),
    .ld_valid   (tap_valid[3]),
    .ld_data    (tap_data[3]),
    .ld_keep    (tap_keep[3]),
    .ld_last    (tap_last[3]),
    .ld_credit  (lane_credit[3]),
    .nd_valid   (nd_valid[3]),
    .nd_ready   (nd_ready[3]),
    .nd_data    (nd_data[3]),
    .nd_index   (nd_index[3]),
    .nd_parity  (nd_parity[3]),
    .nd_root    (nd_root[3]),
    .cfg_enable (lane_enable[3]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  bvh_lane u_lane4 (
    .clk        (clk),
    .rst_n      (lane_rst_n[4]),
    .ld_valid   (tap_valid[4]),
    .ld_data    (tap_data[4]),
    .ld_keep    (tap_keep[4]),
    .ld_last    (tap_last[4]),
    .ld_credit  (lane_credit[4]),
    .nd_valid   (nd_valid[4]),
    .nd_ready   (nd_ready[4]),
    .nd_data    (nd_data[4]),
    .nd_index   (nd_index[4]),
    .nd_parity  (nd_parity[4]),
    .nd_root    (nd_root[4]),
    .cfg_enable (lane_enable[4]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  bvh_lane u_lane5 (
    .clk        (clk),
    .rst_n      (lane_rst_n[5]),
    .ld_valid   (tap_valid[5]),
    .ld_data    (tap_data[5]),
    .ld_keep    (tap_keep[5]),
    .ld_last    (tap_last[5]),
    .ld_credit  (lane_credit[5]),
    .nd_valid   (nd_valid[5]),
    .nd_ready   (nd_ready[5]),
    .nd_data    (nd_data[5]),
    .nd_index   (nd_index[5]),
    .nd_parity  (nd_parity[5]),
    .nd_root    (nd_root[5]),
    .cfg_enable (lane_enable[5]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  // rebase stages
  logic [NUM_LANES-1:0]     global_valid;
  logic [STREAM_SLICES-1:0] global_valid_slice [NUM_LANES];
  logic [NUM_LANES-1:0]     global_ready;
  logic [STREAM_WIDTH-1:0]  global_record [NUM_LANES];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_rebase
    logic [255:0] rebased_data;
    logic [31:0]  rebased_index;
    logic         rebased_root;

    bvh_rebase #(
      .SLICES (STREAM_SLICES)
    ) u_rebase (
      .clk             (clk),
      .rst_n           (rst_main_n),
      .scan_en         (scan_en),
      .base_write      (tap_valid[lane] && tap_first[lane]),
      .base_parity     (tap_parity[lane]),
      .base_seq        (tap_seq[lane]),
      .base_leaf       (tap_leaf_base[lane]),
      .base_node       (tap_node_base[lane]),
      .nd_valid        (nd_valid[lane]),
      .nd_ready        (nd_ready[lane]),
      .nd_data         (nd_data[lane]),
      .nd_index        (nd_index[lane]),
      .nd_parity       (nd_parity[lane]),
      .nd_root         (nd_root[lane]),
      .out_valid       (global_valid[lane]),
      .out_valid_slice (global_valid_slice[lane]),
      .out_ready       (global_ready[lane]),
      .out_data        (rebased_data),
      .out_index       (rebased_index),
      .out_root        (rebased_root),
      .root_release    (lane_release[lane])
    );

    assign global_record[lane] = {rebased_root, rebased_index, rebased_data};
  end

  // merge pairs
  logic                     pair01_valid;
  logic [STREAM_SLICES-1:0] pair01_valid_slice;
  logic                     pair01_ready;
  logic [STREAM_WIDTH-1:0]  pair01_data;
  logic                     pair23_valid;
  logic [STREAM_SLICES-1:0] pair23_valid_slice;
  logic                     pair23_ready;
  logic [STREAM_WIDTH-1:0]  pair23_data;
  logic                     pair45_valid;
  logic [STREAM_SLICES-1:0] pair45_valid_slice;
  logic                     pair45_ready;
  logic [STREAM_WIDTH-1:0]  pair45_data;

  bvh_merge_pair #(
    .WIDTH  (STREAM_WIDTH),
    .SLICES (STREAM_SLICES)
  ) u_pair01 (
    .clk             (clk),
    .rst_n           (rst_main_n),
    .scan_en         (scan_en),
    .a_valid         (global_valid[0]),
    .a_valid_slice   (global_valid_slice[0]),
    .a_ready         (global_ready[0]),
    .a_data          (global_record[0]),
    .b_valid         (global_valid[1]),
    .b_valid_slice   (global_valid_slice[1]),
    .b_ready         (global_ready[1]),
    .b_data          (global_record[1]),
    .out_valid       (pair01_valid),
    .out_valid_slice (pair01_valid_slice),
    .out_ready       (pair01_ready),
    .out_data        (pair01_data)
  );

  bvh_merge_pair #(
    .WIDTH  (STREAM_WIDTH),
    .SLICES (STREAM_SLICES)
  ) u_pair23 (
    .clk             (clk),
    .rst_n           (rst_main_n),
    .scan_en         (scan_en),
    .a_valid         (global_valid[2]),
    .a_valid_slice   (global_valid_slice[2]),
    .a_ready         (global_ready[2]),
    .a_data          (global_record[2]),
    .b_valid         (global_valid[3]),
    .b_valid_slice   (global_valid_slice[3]),
    .b_ready         (global_ready[3]),
    .b_data          (global_record[3]),
    .out_valid       (pair23_valid),
    .out_valid_slice (pair23_valid_slice),
    .out_ready       (pair23_ready),
    .out_data        (pair23_data)
  );

  bvh_merge_pair #(
    .WIDTH  (STREAM_WIDTH),
    .SLICES (STREAM_SLICES)
  ) u_pair45 (
    .clk             (clk),
    .rst_n           (rst_main_n),
    .scan_en         (scan_en),
    .a_valid         (global_valid[4]),
    .a_valid_slice   (global_valid_slice[4]),
    .a_ready         (global_ready[4]),
    .a_data          (global_record[4]),
    .b_valid         (global_valid[5]),
    .b_valid_slice   (global_valid_slice[5]),
    .b_ready         (global_ready[5]),
    .b_data          (global_record[5]),
    .out_valid       (pair45_valid),
    .out_valid_slice (pair45_valid_slice),
    .out_ready       (pair45_ready),
    .out_data        (pair45_data)
  );

  // upper-tree builder
  logic         up_valid;
  logic         up_ready;
  logic [255:0] up_data;
  logic [31:0]  up_index;
  logic         root_valid;
  logic         root_ready;
  logic [7:0]   root_seq;
  logic [191:0] root_box;
  logic [31:0]  root_link;
  logic         done_valid;
  logic         done_ready;
  logic [31:0]  done_root;

  bvh_upper_builder u_upper_builder (
    .clk             (clk),
    .rst_n           (rst_main_n),
    .build_start     (build_start),
    .split_valid     (split_valid),
    .split_seq       (split_seq),
    .split_value     (split_value),
    .close_valid     (close_valid),
    .close_chunks    (close_chunks),
    .close_overflow  (close_overflow),
    .close_node_base (close_node_base),
    .root_valid      (root_valid),
    .root_ready      (root_ready),
    .root_seq        (root_seq),
    .root_box        (root_box),
    .root_link       (root_link),
    .up_valid        (up_valid),
    .up_ready        (up_ready),
    .up_data         (up_data),
    .up_index        (up_index),
    .done_valid      (done_valid),
    .done_ready      (done_ready),
    .done_root       (done_root)
  );

  // centre node and output port
  logic         out_beat_valid;
  logic         out_beat_ready;
  logic [511:0] out_beat_data;
  logic [1:0]   out_beat_keep;
  logic [63:0]  out_beat_index;
  logic         out_beat_last;
  logic [31:0]  out_beat_root;
  logic         last_sent;
  logic [31:0]  build_root;

  bvh_merge_centre #(
    .SLICES (STREAM_SLICES)
  ) u_centre (
    .clk                (clk),
    .rst_n              (rst_main_n),
    .scan_en            (scan_en),
    .pair01_valid       (pair01_valid),
    .pair01_valid_slice (pair01_valid_slice),
    .pair01_ready       (pair01_ready),
    .pair01_data        (pair01_data),
    .pair23_valid       (pair23_valid),
    .pair23_valid_slice (pair23_valid_slice),
    .pair23_ready       (pair23_ready),
    .pair23_data        (pair23_data),
    .pair45_valid       (pair45_valid),
    .pair45_valid_slice (pair45_valid_slice),
    .pair45_ready       (pair45_ready),
    .pair45_data        (pair45_data),
    .up_valid           (up_valid),
    .up_ready           (up_ready),
    .up_data            (up_data),
    .up_index           (up_index),
    .root_valid         (root_valid),
    .root_ready         (root_ready),
    .root_seq           (root_seq),
    .root_box           (root_box),
    .root_link          (root_link),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_root          (done_root),
    .build_root         (build_root),
    .beat_valid         (out_beat_valid),
    .beat_ready         (out_beat_ready),
    .beat_data          (out_beat_data),
    .beat_keep          (out_beat_keep),
    .beat_index         (out_beat_index),
    .beat_last          (out_beat_last),
    .beat_root          (out_beat_root)
  );

  bvh_out_port u_out_port (
    .clk        (clk),
    .rst_n      (rst_main_n),
    .scan_en    (scan_en),
    .beat_valid (out_beat_valid),
    .beat_ready (out_beat_ready),
    .beat_data  (out_beat_data),
    .beat_keep  (out_beat_keep),
    .beat_index (out_beat_index),
    .beat_last  (out_beat_last),
    .beat_root  (out_beat_root),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_keep   (out_keep),
    .out_index  (out_index),
    .out_last   (out_last),
    .out_root   (out_root),
    .last_sent  (last_sent)
  );

  // build end and status, once the last beat has left the port
  assign build_end = last_sent;
  assign status_write = last_sent;
  assign status_root = build_root;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
