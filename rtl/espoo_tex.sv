// Texture cache top with the L0 buffer, reorder buffer, spine stations and four L1 banks.
module espoo_tex (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_line,
  input  logic [2:0]   req_quad,
  input  logic [4:0]   req_tag,

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [127:0] ret_data,
  output logic [4:0]   ret_tag,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [39:0]  miss_line,
  output logic [7:0]   miss_id,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic [7:0]   fill_id,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int DISPATCH_WIDTH = 52;        // tag, set, sector, half, rob, install, entry
  localparam int RELEASE_WIDTH = 6;          // set, way
  localparam int RETURN_WIDTH = 270;         // sector, rob, half, install, entry, way
  localparam int FILL_WIDTH = 264;           // set, way, sector, sector data
  localparam int MISS_WIDTH = 40;            // tag, set, way

  // RESET
  logic core_rst_n;
  logic bank_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  always_ff @(posedge clk) begin
    bank_rst_n <= core_rst_n;
  end

  // CONTROL
  logic       ctrl_enable;
  logic       ctrl_l0_enable;
  logic       inv_request;
  logic       inv_done;
  logic       event_request;
  logic       event_l0_hit;
  logic [2:0] event_l1_hit;
  logic [2:0] event_l1_miss;

  control_sync u_control (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .core_rst_async_n (rst_n),
    .scan_en          (scan_en),
    .ctrl_enable      (ctrl_enable),
    .ctrl_l0_enable   (ctrl_l0_enable),
    .inv_request      (inv_request),
    .inv_done         (inv_done),
    .ev_request       (event_request),
    .ev_l0_hit        (event_l0_hit),
    .ev_l1_hit        (event_l1_hit),
    .ev_l1_miss       (event_l1_miss)
  );

  // INVALIDATE
  typedef enum logic [1:0] {
    INVALIDATE_IDLE,
    INVALIDATE_DRAIN,
    INVALIDATE_SEND,
    INVALIDATE_WAIT
  } invalidate_state_t;

  invalidate_state_t invalidate_state;
  logic              rob_empty;
  logic              invalidate_start;
  logic              invalidate_pulse;
  logic              accept_enable;

  // The banks clear locks and line states at once, so the pulse goes out only with the ROB empty
  assign invalidate_start = (invalidate_state == INVALIDATE_DRAIN) & rob_empty;
  assign accept_enable = ctrl_enable & !inv_request & (invalidate_state == INVALIDATE_IDLE);
  assign inv_done = invalidate_state == INVALIDATE_SEND;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      invalidate_state <= INVALIDATE_IDLE;
      invalidate_pulse <= 1'b0;
    end else begin
      invalidate_pulse <= invalidate_start;
      case (invalidate_state)
        INVALIDATE_IDLE: begin
          if (inv_request) begin
            invalidate_state <= INVALIDATE_DRAIN;
          end
        end
        INVALIDATE_DRAIN: begin
          if (rob_empty) begin
            invalidate_state <= INVALIDATE_SEND;
          end
        end
        INVALIDATE_SEND: begin
          invalidate_state <= INVALIDATE_WAIT;
        end
        default: begin
          if (!inv_request) begin
            invalidate_state <= INVALIDATE_IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST
  logic        req_ready_register;
  logic        accept;
  logic        rob_room;
  logic [5:0]  accept_index;
  logic        request_take;
  logic        request_valid;
  logic [39:0] request_line;
  logic [2:0]  request_quad;
  logic [4:0]  request_tag;
  logic [5:0]  request_rob;

  request_stage u_request_stage (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready_register),
    .req_line      (req_line),
    .req_quad      (req_quad),
    .req_tag       (req_tag),
    .accept_enable (accept_enable),
    .rob_room      (rob_room),
    .rob_index     (accept_index),
    .accept        (accept),
    .take          (request_take),
    .request_valid (request_valid),
    .request_line  (request_line),
    .request_quad  (request_quad),
    .request_tag   (request_tag),
    .request_rob   (request_rob)
  );

  assign req_ready = req_ready_register & rst_n;

  // L0 LOOKUP
  logic         lookup_take;
  logic         lookup_valid;
  logic         lookup_hit;
  logic         lookup_install;
  logic [3:0]   lookup_entry;
  logic [39:0]  lookup_line;
  logic [2:0]   lookup_quad;
  logic [5:0]   lookup_rob;
  logic [127:0] hit_data;
  logic [3:0]   hit_entry;
  logic [3:0]   release_valid;
  logic [3:0]   release_set;
  logic [1:0]   release_way;
  logic         hit_bypass;
  logic         delay_valid;
  logic [5:0]   delay_rob;
  logic [3:0]   delay_entry;
  logic [127:0] delay_data;
  logic         merge_valid;
  logic [5:0]   merge_rob;
  logic [127:0] merge_data;
  logic         install_valid;
  logic [3:0]   install_entry;
  logic [1:0]   install_way;

  l0_buffer u_l0_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .l0_enable      (ctrl_l0_enable),
    .clear          (invalidate_start),
    .request_valid  (request_valid),
    .request_line   (request_line),
    .request_quad   (request_quad),
    .request_rob    (request_rob),
    .request_take   (request_take),
    .lookup_take    (lookup_take),
    .lookup_valid   (lookup_valid),
    .lookup_hit     (lookup_hit),
    .lookup_install (lookup_install),
    .lookup_entry   (lookup_entry),
    .lookup_line    (lookup_line),
    .lookup_quad    (lookup_quad),
    .lookup_rob     (lookup_rob),
    .hit_data       (hit_data),
    .hit_entry      (hit_entry),
    .delay_entry    (delay_entry),
    .delay_data     (delay_data),
    .release_valid  (release_valid),
    .release_set    (release_set),
    .release_way    (release_way),
    .install_valid  (install_valid),
    .install_entry  (install_entry),
    .install_way    (install_way),
    .install_data   (merge_data)
  );

  // DISPATCH
  logic                      hit_slot;
  logic [3:0]                response_want;
  logic [3:0]                credit_return;
  logic [3:0]                dsp_valid;
  logic [3:0]                dsp_grant;
  logic [33:0]               dsp_tag;
  logic [3:0]                dsp_set;
  logic [1:0]                dsp_sector;
  logic                      dsp_half;
  logic [5:0]                dsp_rob;
  logic                      dsp_install;
  logic [3:0]                dsp_entry;

  bank_dispatch u_bank_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lookup_valid   (lookup_valid),
    .lookup_hit     (lookup_hit),
    .lookup_install (lookup_install),
    .lookup_entry   (lookup_entry),
    .lookup_line    (lookup_line),
    .lookup_quad    (lookup_quad),
    .lookup_rob     (lookup_rob),
    .lookup_take    (lookup_take),
    .hit_slot       (hit_slot),
    .response_want  (response_want),
    .credit_return  (credit_return),
    .dsp_valid      (dsp_valid),
    .dsp_grant      (dsp_grant),
    .dsp_tag        (dsp_tag),
    .dsp_set        (dsp_set),
    .dsp_sector     (dsp_sector),
    .dsp_half       (dsp_half),
    .dsp_rob        (dsp_rob),
    .dsp_install    (dsp_install),
    .dsp_entry      (dsp_entry)
  );

  // L0 HIT DELAY LINE
  // Only the entry travels, and the quad is read from L0 again as the hit leaves the line
  l0_hit_delay u_l0_hit_delay (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (hit_slot & !hit_bypass),
    .in_rob    (lookup_rob),
    .in_entry  (hit_entry),
    .out_valid (delay_valid),
    .out_rob   (delay_rob),
    .out_entry (delay_entry)
  );

  // REQUEST SPINE
  // Both pairs get a station, so every bank sees a request at the same edge
  logic [DISPATCH_WIDTH-1:0]                dispatch_payload;
  logic [1:0][6:0]                          station_request_control;
  logic [1:0][DISPATCH_WIDTH+RELEASE_WIDTH-1:0] station_request_data;

  assign dispatch_payload = {dsp_tag, dsp_set, dsp_sector, dsp_half, dsp_rob, dsp_install, dsp_entry};

  spine_station #(
    .CONTROL_WIDTH (7),
    .DATA_WIDTH    (DISPATCH_WIDTH + RELEASE_WIDTH)
  ) u_request_station_west (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .control_in  ({invalidate_pulse, release_valid[1:0], dsp_grant[1:0], dsp_valid[1:0]}),
    .load        ((|dsp_valid[1:0]) | (|release_valid[1:0])),
    .data_in     ({dispatch_payload, release_set, release_way}),
    .control_out (station_request_control[0]),
    .data_out    (station_request_data[0])
  );

  spine_station #(
    .CONTROL_WIDTH (7),
    .DATA_WIDTH    (DISPATCH_WIDTH + RELEASE_WIDTH)
  ) u_request_station_east (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .control_in  ({invalidate_pulse, release_valid[3:2], dsp_grant[3:2], dsp_valid[3:2]}),
    .load        ((|dsp_valid[3:2]) | (|release_valid[3:2])),
    .data_in     ({dispatch_payload, release_set, release_way}),
    .control_out (station_request_control[1]),
    .data_out    (station_request_data[1])
  );

  // BANK INPUTS
  logic [3:0]        bank_dsp_valid;
  logic [3:0]        bank_dsp_grant;
  logic [3:0]        bank_rel_valid;
  logic [3:0]        bank_inv_valid;
  logic [3:0][33:0]  bank_dsp_tag;
  logic [3:0][3:0]   bank_dsp_set;
  logic [3:0][1:0]   bank_dsp_sector;
  logic [3:0]        bank_dsp_half;
  logic [3:0][5:0]   bank_dsp_rob;
  logic [3:0]        bank_dsp_install;
  logic [3:0][3:0]   bank_dsp_entry;
  logic [3:0][3:0]   bank_rel_set;
  logic [3:0][1:0]   bank_rel_way;
  logic [3:0]        bank_fill_valid;
  logic [3:0][3:0]   bank_fill_set;
  logic [3:0][1:0]   bank_fill_way;
  logic [3:0][1:0]   bank_fill_sector;
  logic [3:0][255:0] bank_fill_data;
  logic [3:0]        bank_mreq_credit;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_dsp_valid[bank] = station_request_control[bank / 2][bank % 2];
      bank_dsp_grant[bank] = station_request_control[bank / 2][2 + bank % 2];
      bank_rel_valid[bank] = station_request_control[bank / 2][4 + bank % 2];
      bank_inv_valid[bank] = station_request_control[bank / 2][6];
      {bank_dsp_tag[bank], bank_dsp_set[bank], bank_dsp_sector[bank], bank_dsp_half[bank],
       bank_dsp_rob[bank], bank_dsp_install[bank], bank_dsp_entry[bank],
       bank_rel_set[bank], bank_rel_way[bank]} = station_request_data[bank / 2];
    end
  end

  // BANKS
  logic [3:0]        bank_dsp_credit;
  logic [3:0]        bank_rsp_valid;
  logic [3:0][255:0] bank_rsp_data;
  logic [3:0][5:0]   bank_rsp_rob;
  logic [3:0]        bank_rsp_half;
  logic [3:0]        bank_rsp_install;
  logic [3:0][3:0]   bank_rsp_entry;
  logic [3:0][1:0]   bank_rsp_way;
  logic [3:0]        bank_rsp_want;
  logic [3:0]        bank_mreq_valid;
  logic [3:0][33:0]  bank_mreq_tag;
  logic [3:0][3:0]   bank_mreq_set;
  logic [3:0][1:0]   bank_mreq_way;
  logic [3:0]        bank_cnt_hit;
  logic [3:0]        bank_cnt_miss;
  logic [3:0][1:0]   bank_scan_out;

  l1_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (bank_scan_out[0]),
    .dsp_valid    (bank_dsp_valid[0]),
    .dsp_grant    (bank_dsp_grant[0]),
    .dsp_tag      (bank_dsp_tag[0]),
    .dsp_set      (bank_dsp_set[0]),
    .dsp_sector   (bank_dsp_sector[0]),
    .dsp_half     (bank_dsp_half[0]),
    .dsp_rob      (bank_dsp_rob[0]),
    .dsp_install  (bank_dsp_install[0]),
    .dsp_entry    (bank_dsp_entry[0]),
    .dsp_credit   (bank_dsp_credit[0]),
    .rel_valid    (bank_rel_valid[0]),
    .rel_set      (bank_rel_set[0]),
    .rel_way      (bank_rel_way[0]),
    .inv_valid    (bank_inv_valid[0]),
    .fill_valid   (bank_fill_valid[0]),
    .fill_set     (bank_fill_set[0]),
    .fill_way     (bank_fill_way[0]),
    .fill_sector  (bank_fill_sector[0]),
    .fill_data    (bank_fill_data[0]),
    .rsp_valid    (bank_rsp_valid[0]),
    .rsp_data     (bank_rsp_data[0]),
    .rsp_rob      (bank_rsp_rob[0]),
    .rsp_half     (bank_rsp_half[0]),
    .rsp_install  (bank_rsp_install[0]),
    .rsp_entry    (bank_rsp_entry[0]),
    .rsp_way      (bank_rsp_way[0]),
    .rsp_want     (bank_rsp_want[0]),
    .mreq_valid   (bank_mreq_valid[0]),
    .mreq_tag     (bank_mreq_tag[0]),
    .mreq_set     (bank_mreq_set[0]),
    .mreq_way     (bank_mreq_way[0]),
    .mreq_credit  (bank_mreq_credit[0]),
    .cnt_hit      (bank_cnt_hit[0]),
    .cnt_miss     (bank_cnt_miss[0])
  );

  l1_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (bank_scan_out[1]),
    .dsp_valid    (bank_dsp_valid[1]),
    .dsp_grant    (bank_dsp_grant[1]),
    .dsp_tag      (bank_dsp_tag[1]),
    .dsp_set      (bank_dsp_set[1]),
    .dsp_sector   (bank_dsp_sector[1]),
    .dsp_half     (bank_dsp_half[1]),
    .dsp_rob      (bank_dsp_rob[1]),
    .dsp_install  (bank_dsp_install[1]),
    .dsp_entry    (bank_dsp_entry[1]),
    .dsp_credit   (bank_dsp_credit[1]),
    .rel_valid    (bank_rel_valid[1]),
    .rel_set      (bank_rel_set[1]),
    .rel_way      (bank_rel_way[1]),
    .inv_valid    (bank_inv_valid[1]),
    .fill_valid   (bank_fill_valid[1]),
    .fill_set     (bank_fill_set[1]),
    .fill_way     (bank_fill_way[1]),
    .fill_sector  (bank_fill_sector[1]),
    .fill_data    (bank_fill_data[1]),
    .rsp_valid    (bank_rsp_valid[1]),
    .rsp_data     (bank_rsp_data[1]),
    .rsp_rob      (bank_rsp_rob[1]),
    .rsp_half     (bank_rsp_half[1]),
    .rsp_install  (bank_rsp_install[1]),
    .rsp_entry    (bank_rsp_entry[1]),
    .rsp_way      (bank_rsp_way[1]),
    .rsp_want     (bank_rsp_want[1]),
    .mreq_valid   (bank_mreq_valid[1]),
    .mreq_tag     (bank_mreq_tag[1]),
    .mreq_set     (bank_mreq_set[1]),
    .mreq_way     (bank_mreq_way[1]),
    .mreq_credit  (bank_mreq_credit[1]),
    .cnt_hit      (bank_cnt_hit[1]),
    .cnt_miss     (bank_cnt_miss[1])
  );

  l1_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (bank_scan_out[2]),
    .dsp_valid    (bank_dsp_valid[2]),
    .dsp_grant    (bank_dsp_grant[2]),
    .dsp_tag      (bank_dsp_tag[2]),
    .dsp_set      (bank_dsp_set[2]),
    .dsp_sector   (bank_dsp_sector[2]),
    .dsp_half     (bank_dsp_half[2]),
    .dsp_rob      (bank_dsp_rob[2]),
    .dsp_install  (bank_dsp_install[2]),
    .dsp_entry    (bank_dsp_entry[2]),
    .dsp_credit   (bank_dsp_credit[2]),
    .rel_valid    (bank_rel_valid[2]),
    .rel_set      (bank_rel_set[2]),
    .rel_way      (bank_rel_way[2]),
    .inv_valid    (bank_inv_valid[2]),
    .fill_valid   (bank_fill_valid[2]),
    .fill_set     (bank_fill_set[2]),
    .fill_way     (bank_fill_way[2]),
    .fill_sector  (bank_fill_sector[2]),
    .fill_data    (bank_fill_data[2]),
    .rsp_valid    (bank_rsp_valid[2]),
    .rsp_data     (bank_rsp_data[2]),
    .rsp_rob      (bank_rsp_rob[2]),
    .rsp_half     (bank_rsp_half[2]),
    .rsp_install  (bank_rsp_install[2]),
    .rsp_entry    (bank_rsp_entry[2]),
    .rsp_way      (bank_rsp_way[2]),
    .rsp_want     (bank_rsp_want[2]),
    .mreq_valid   (bank_mreq_valid[2]),
    .mreq_tag     (bank_mreq_tag[2]),
    .mreq_set     (bank_mreq_set[2]),
    .mreq_way     (bank_mreq_way[2]),
    .mreq_credit  (bank_mreq_credit[2]),
    .cnt_hit      (bank_cnt_hit[2]),
    .cnt_miss     (bank_cnt_miss[2])
  );

  l1_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (bank_scan_out[3]),
    .dsp_valid    (bank_dsp_valid[3]),
    .dsp_grant    (bank_dsp_grant[3]),
    .dsp_tag      (bank_dsp_tag[3]),
    .dsp_set      (bank_dsp_set[3]),
    .dsp_sector   (bank_dsp_sector[3]),
    .dsp_half     (bank_dsp_half[3]),
    .dsp_rob      (bank_dsp_rob[3]),
    .dsp_install  (bank_dsp_install[3]),
    .dsp_entry    (bank_dsp_entry[3]),
    .dsp_credit   (bank_dsp_credit[3]),
    .rel_valid    (bank_rel_valid[3]),
    .rel_set      (bank_rel_set[3]),
    .rel_way      (bank_rel_way[3]),
    .inv_valid    (bank_inv_valid[3]),
    .fill_valid   (bank_fill_valid[3]),
    .fill_set     (bank_fill_set[3]),
    .fill_way     (bank_fill_way[3]),
    .fill_sector  (bank_fill_sector[3]),
    .fill_data    (bank_fill_data[3]),
    .rsp_valid    (bank_rsp_valid[3]),
    .rsp_data     (bank_rsp_data[3]),
    .rsp_rob      (bank_rsp_rob[3]),
    .rsp_half     (bank_rsp_half[3]),
    .rsp_install  (bank_rsp_install[3]),
    .rsp_entry    (bank_rsp_entry[3]),
    .rsp_way      (bank_rsp_way[3]),
    .rsp_want     (bank_rsp_want[3]),
    .mreq_valid   (bank_mreq_valid[3]),
    .mreq_tag     (bank_mreq_tag[3]),
    .mreq_set     (bank_mreq_set[3]),
    .mreq_way     (bank_mreq_way[3]),
    .mreq_credit  (bank_mreq_credit[3]),
    .cnt_hit      (bank_cnt_hit[3]),
    .cnt_miss     (bank_cnt_miss[3])
  );

  // RETURN SPINE
  // A bank returns only in a slot it owns, so the two banks of a pair share one bus
  logic [1:0]                   pair_in_valid;
  logic [1:0][RETURN_WIDTH-1:0] pair_in_data;
  logic [1:0][8:0]              station_return_control;
  logic [1:0][RETURN_WIDTH-1:0] station_return_data;
  logic [1:0]                   pair_valid;
  logic [1:0][255:0]            pair_data;
  logic [1:0][5:0]              pair_rob;
  logic [1:0]                   pair_half;
  logic [1:0]                   pair_install;
  logic [1:0][3:0]              pair_entry;
  logic [1:0][1:0]              pair_way;
  logic [3:0]                   station_cnt_hit;
  logic [3:0]                   station_cnt_miss;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_in_valid[pair] = bank_rsp_valid[2 * pair] | bank_rsp_valid[2 * pair + 1];
      pair_in_data[pair] = '0;
      for (int side = 0; side < 2; side++) begin
        pair_in_data[pair] = pair_in_data[pair]
                           | ({RETURN_WIDTH{bank_rsp_valid[2 * pair + side]}}
                              & {bank_rsp_data[2 * pair + side], bank_rsp_rob[2 * pair + side],
                                 bank_rsp_half[2 * pair + side], bank_rsp_install[2 * pair + side],
                                 bank_rsp_entry[2 * pair + side], bank_rsp_way[2 * pair + side]});
      end
    end
  end

  spine_station #(
    .CONTROL_WIDTH (9),
    .DATA_WIDTH    (RETURN_WIDTH)
  ) u_return_station_west (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .control_in  ({bank_cnt_miss[1:0], bank_cnt_hit[1:0], bank_dsp_credit[1:0], bank_rsp_want[1:0],
                   pair_in_valid[0]}),
    .load        (pair_in_valid[0]),
    .data_in     (pair_in_data[0]),
    .control_out (station_return_control[0]),
    .data_out    (station_return_data[0])
  );

  spine_station #(
    .CONTROL_WIDTH (9),
    .DATA_WIDTH    (RETURN_WIDTH)
  ) u_return_station_east (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .control_in  ({bank_cnt_miss[3:2], bank_cnt_hit[3:2], bank_dsp_credit[3:2], bank_rsp_want[3:2],
                   pair_in_valid[1]}),
    .load        (pair_in_valid[1]),
    .data_in     (pair_in_data[1]),
    .control_out (station_return_control[1]),
    .data_out    (station_return_data[1])
  );

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      {station_cnt_miss[2 * pair +: 2], station_cnt_hit[2 * pair +: 2], credit_return[2 * pair +: 2],
       response_want[2 * pair +: 2], pair_valid[pair]} = station_return_control[pair];
      {pair_data[pair], pair_rob[pair], pair_half[pair], pair_install[pair], pair_entry[pair],
       pair_way[pair]} = station_return_data[pair];
    end
  end

  // RETURN MERGE
  return_merge u_return_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pair_valid    (pair_valid),
    .pair_data     (pair_data),
    .pair_rob      (pair_rob),
    .pair_half     (pair_half),
    .pair_install  (pair_install),
    .pair_entry    (pair_entry),
    .pair_way      (pair_way),
    .delay_valid   (delay_valid),
    .delay_rob     (delay_rob),
    .delay_data    (delay_data),
    .merge_valid   (merge_valid),
    .merge_rob     (merge_rob),
    .merge_data    (merge_data),
    .install_valid (install_valid),
    .install_entry (install_entry),
    .install_way   (install_way)
  );

  // REORDER BUFFER
  logic ret_valid_register;

  reorder_buffer u_reorder_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .accept       (accept),
    .accept_index (accept_index),
    .room         (rob_room),
    .empty        (rob_empty),
    .tag_write    (request_take),
    .tag_index    (request_rob),
    .tag_data     (request_tag),
    .hit_valid    (hit_slot),
    .hit_index    (lookup_rob),
    .hit_data     (hit_data),
    .hit_bypass   (hit_bypass),
    .merge_valid  (merge_valid),
    .merge_index  (merge_rob),
    .merge_data   (merge_data),
    .ret_ready    (ret_ready),
    .ret_valid    (ret_valid_register),
    .ret_data     (ret_data),
    .ret_tag      (ret_tag)
  );

  assign ret_valid = ret_valid_register & rst_n;

  // FILL
  logic               fill_ready_register;
  logic [3:0]         fill_bus_valid;
  logic [3:0]         fill_bus_set;
  logic [1:0]         fill_bus_way;
  logic [1:0]         fill_bus_sector;
  logic [255:0]       fill_bus_data;
  logic [3:0]         arbiter_mreq_credit;
  logic [3:0]         station_fill_control;
  logic [FILL_WIDTH-1:0] station_fill_data;

  fill_entry u_fill_entry (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .fill_valid (fill_valid),
    .fill_id    (fill_id),
    .fill_data  (fill_data),
    .fill_ready (fill_ready_register),
    .bus_valid  (fill_bus_valid),
    .bus_set    (fill_bus_set),
    .bus_way    (fill_bus_way),
    .bus_sector (fill_bus_sector),
    .bus_data   (fill_bus_data)
  );

  assign fill_ready = fill_ready_register & rst_n;

  // The west pair lies across the east pair from the fill entry and gets one more stage
  spine_station #(
    .CONTROL_WIDTH (4),
    .DATA_WIDTH    (FILL_WIDTH)
  ) u_fill_station_west (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .control_in  ({arbiter_mreq_credit[1:0], fill_bus_valid[1:0]}),
    .load        (|fill_bus_valid[1:0]),
    .data_in     ({fill_bus_set, fill_bus_way, fill_bus_sector, fill_bus_data}),
    .control_out (station_fill_control),
    .data_out    (station_fill_data)
  );

  always_comb begin
    {bank_mreq_credit[1:0], bank_fill_valid[1:0]} = station_fill_control;
    bank_mreq_credit[3:2] = arbiter_mreq_credit[3:2];
    bank_fill_valid[3:2] = fill_bus_valid[3:2];
    for (int bank = 0; bank < 2; bank++) begin
      {bank_fill_set[bank], bank_fill_way[bank], bank_fill_sector[bank], bank_fill_data[bank]} = station_fill_data;
    end
    for (int bank = 2; bank < 4; bank++) begin
      bank_fill_set[bank] = fill_bus_set;
      bank_fill_way[bank] = fill_bus_way;
      bank_fill_sector[bank] = fill_bus_sector;
      bank_fill_data[bank] = fill_bus_data;
    end
  end

  // MISS
  logic                       miss_valid_register;
  logic [1:0]                 station_miss_valid;
  logic [2*MISS_WIDTH-1:0]    station_miss_data;
  logic [3:0]                 arbiter_mreq_valid;
  logic [3:0][33:0]           arbiter_mreq_tag;
  logic [3:0][3:0]            arbiter_mreq_set;
  logic [3:0][1:0]            arbiter_mreq_way;

  spine_station #(
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (2 * MISS_WIDTH)
  ) u_miss_station_west (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .control_in  (bank_mreq_valid[1:0]),
    .load        (|bank_mreq_valid[1:0]),
    .data_in     ({bank_mreq_tag[1], bank_mreq_set[1], bank_mreq_way[1],
                   bank_mreq_tag[0], bank_mreq_set[0], bank_mreq_way[0]}),
    .control_out (station_miss_valid),
    .data_out    (station_miss_data)
  );

  always_comb begin
    arbiter_mreq_valid = {bank_mreq_valid[3:2], station_miss_valid};
    {arbiter_mreq_tag[1], arbiter_mreq_set[1], arbiter_mreq_way[1],
     arbiter_mreq_tag[0], arbiter_mreq_set[0], arbiter_mreq_way[0]} = station_miss_data;
    for (int bank = 2; bank < 4; bank++) begin
      arbiter_mreq_tag[bank] = bank_mreq_tag[bank];
      arbiter_mreq_set[bank] = bank_mreq_set[bank];
      arbiter_mreq_way[bank] = bank_mreq_way[bank];
    end
  end

  miss_arbiter u_miss_arbiter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .mreq_valid  (arbiter_mreq_valid),
    .mreq_tag    (arbiter_mreq_tag),
    .mreq_set    (arbiter_mreq_set),
    .mreq_way    (arbiter_mreq_way),
    .mreq_credit (arbiter_mreq_credit),
    .miss_ready  (miss_ready),
    .miss_valid  (miss_valid_register),
    .miss_line   (miss_line),
    .miss_id     (miss_id)
  );

  assign miss_valid = miss_valid_register & rst_n;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_request <= 1'b0;
      event_l0_hit <= 1'b0;
      event_l1_hit <= '0;
      event_l1_miss <= '0;
    end else begin
      event_request <= accept;
      event_l0_hit <= hit_slot;
      event_l1_hit <= 3'(station_cnt_hit[0]) + 3'(station_cnt_hit[1]) + 3'(station_cnt_hit[2]) + 3'(station_cnt_hit[3]);
      event_l1_miss <= 3'(station_cnt_miss[0]) + 3'(station_cnt_miss[1]) + 3'(station_cnt_miss[2])
                     + 3'(station_cnt_miss[3]);
    end
  end

  // SCAN
  // Chains are stitched in layout, where scan_in[3:0] feed the top's own chains
  assign scan_out = '0;

  // CHECKS
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair_check
    assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
      !(bank_rsp_valid[2 * pair] && bank_rsp_valid[2 * pair + 1]));
  end

endmodule
