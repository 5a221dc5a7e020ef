// Register ring node.
// Flits that are not requests for this node pass to ring_out one rclk cycle later. A request
// for this node is taken off the ring and carried into the lclk or eclk register file by a
// four-phase request and acknowledge handshake, and its response, like a near-timeout event,
// goes out in the first free ring cycle. Only the request synchronizers sit on the always-on
// branches. They wake the core for each phase of the handshake, and the register files on
// the core branches keep their values through rrst_n.
module ring_node
  import sra_pkg::*;
(
  // Ring transport, rclk
  input  logic                  rclk,
  input  logic                  r_rst_n,
  input  logic [3:0]            ring_node_id,
  input  logic [RING_W-1:0]     ring_in_data,
  input  logic                  ring_in_valid,
  output logic [RING_W-1:0]     ring_out_data,
  output logic                  ring_out_valid,

  // lclk registers and events
  input  logic                  lclk_on,
  input  logic                  lclk_core,
  input  logic                  l_rst_n,
  output logic [11:0]           cfg_retry_window,
  output logic [11:0]           cfg_warn_threshold,
  output logic [15:0]           cfg_tick_divide,
  output logic [15:0]           cfg_completer_id,
  output logic [7:0]            cfg_l_holdoff,
  input  logic [15:0]           stat_rx_drops,
  input  logic [15:0]           stat_unmatched_drops,
  input  logic [15:0]           stat_cut_tlps,
  input  logic [15:0]           stat_crs_sent,
  input  logic [15:0]           stat_aborts_sent,
  input  logic [6:0]            stat_live_entries,
  input  logic                  event_valid,
  output logic                  event_ready,
  input  logic [NP_INDEX_W-1:0] event_entry,
  output logic                  ring_l_pending,

  // eclk registers
  input  logic                  eclk_on,
  input  logic                  eclk_core,
  input  logic                  e_rst_n,
  output logic [7:0]            cfg_e_holdoff,
  input  logic [15:0]           stat_replays,
  input  logic [15:0]           stat_lost_messages,
  output logic                  ring_e_pending
);

  // Register map
  localparam logic [9:0] ADDR_RETRY_WINDOW    = 10'h000;
  localparam logic [9:0] ADDR_WARN_THRESHOLD  = 10'h001;
  localparam logic [9:0] ADDR_TICK_DIVIDE     = 10'h002;
  localparam logic [9:0] ADDR_COMPLETER_ID    = 10'h003;
  localparam logic [9:0] ADDR_L_HOLDOFF       = 10'h004;
  localparam logic [9:0] ADDR_E_HOLDOFF       = 10'h005;
  localparam logic [9:0] ADDR_RX_DROPS        = 10'h008;
  localparam logic [9:0] ADDR_UNMATCHED_DROPS = 10'h009;
  localparam logic [9:0] ADDR_CUT_TLPS        = 10'h00A;
  localparam logic [9:0] ADDR_CRS_SENT        = 10'h00B;
  localparam logic [9:0] ADDR_ABORTS_SENT     = 10'h00C;
  localparam logic [9:0] ADDR_LIVE_ENTRIES    = 10'h00D;
  localparam logic [9:0] ADDR_REPLAYS         = 10'h010;
  localparam logic [9:0] ADDR_LOST_MESSAGES   = 10'h011;
  localparam logic [9:0] EVENT_NEAR_TIMEOUT   = 10'h001;

  // Incoming flit
  logic [1:0] in_kind;
  logic [3:0] in_node;
  logic [9:0] in_address;
  logic       in_for_node;
  logic       in_lclk_reg;
  logic       in_eclk_reg;

  assign in_kind = ring_in_data[47:46];
  assign in_node = ring_in_data[45:42];
  assign in_address = ring_in_data[41:32];
  assign in_for_node = ring_in_valid & ~in_kind[1] & (in_node == ring_node_id);

  always_comb begin
    case (in_address)
      ADDR_RETRY_WINDOW,
      ADDR_WARN_THRESHOLD,
      ADDR_TICK_DIVIDE,
      ADDR_COMPLETER_ID,
      ADDR_L_HOLDOFF,
      ADDR_RX_DROPS,
      ADDR_UNMATCHED_DROPS,
      ADDR_CUT_TLPS,
      ADDR_CRS_SENT,
      ADDR_ABORTS_SENT,
      ADDR_LIVE_ENTRIES: in_lclk_reg = 1'b1;
      default:           in_lclk_reg = 1'b0;
    endcase
  end

  always_comb begin
    case (in_address)
      ADDR_E_HOLDOFF,
      ADDR_REPLAYS,
      ADDR_LOST_MESSAGES: in_eclk_reg = 1'b1;
      default:            in_eclk_reg = 1'b0;
    endcase
  end

  // Handshake signals between the domains
  logic                  l_req_r;
  logic                  l_req_l;
  logic                  l_ack_l;
  logic                  l_ack_r;
  logic [15:0]           l_rdata;
  logic                  e_req_r;
  logic                  e_req_e;
  logic                  e_ack_e;
  logic                  e_ack_r;
  logic [15:0]           e_rdata;
  logic                  event_req_l;
  logic                  event_req_r;
  logic                  event_ack_r;
  logic                  event_ack_l;
  logic [NP_INDEX_W-1:0] event_entry_l;

  // Access state, rclk
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_LCLK,
    ACCESS_ECLK,
    ACCESS_RESPOND
  } access_state_t;

  access_state_t access_state;
  logic          req_write;
  logic [9:0]    req_address;
  logic [31:0]   req_data;
  logic          node_free;
  logic          take;
  logic          pass;
  logic          send_response;
  logic          send_event;
  logic          event_pending;

  // A new access waits for both acknowledges to fall, including one left high by rrst_n
  assign node_free = (access_state == ACCESS_IDLE) & ~l_ack_r & ~e_ack_r;
  assign take = in_for_node & node_free;
  assign pass = ring_in_valid & ~take;
  assign event_pending = event_req_r & ~event_ack_r;
  assign send_response = (access_state == ACCESS_RESPOND) & ~pass;
  assign send_event = event_pending & ~pass & (access_state != ACCESS_RESPOND);

  always_ff @(posedge rclk) begin
    if (!r_rst_n) begin
      access_state <= ACCESS_IDLE;
      l_req_r <= 1'b0;
      e_req_r <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (take) begin
            if (in_lclk_reg) begin
              access_state <= ACCESS_LCLK;
              l_req_r <= 1'b1;
            end else if (in_eclk_reg) begin
              access_state <= ACCESS_ECLK;
              e_req_r <= 1'b1;
            end else begin
              access_state <= ACCESS_RESPOND;
            end
          end
        end
        ACCESS_LCLK: begin
          if (l_ack_r) begin
            access_state <= ACCESS_RESPOND;
            l_req_r <= 1'b0;
          end
        end
        ACCESS_ECLK: begin
          if (e_ack_r) begin
            access_state <= ACCESS_RESPOND;
            e_req_r <= 1'b0;
          end
        end
        default: begin
          if (send_response) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Request fields, held for the handshake. Read data replaces the request's data field.
  always_ff @(posedge rclk) begin
    if (take) begin
      req_write <= in_kind[0];
      req_address <= in_address;
      req_data <= in_kind[0] ? ring_in_data[31:0] : 32'd0;
    end else if (access_state == ACCESS_LCLK && l_ack_r && !req_write) begin
      req_data <= {16'd0, l_rdata};
    end else if (access_state == ACCESS_ECLK && e_ack_r && !req_write) begin
      req_data <= {16'd0, e_rdata};
    end
  end

  // Ring output
  always_ff @(posedge rclk) begin
    if (!r_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= pass | send_response | send_event;
    end
  end

  logic [31:0] event_detail;

  assign event_detail = {{(32-NP_INDEX_W){1'b0}}, event_entry_l};

  always_ff @(posedge rclk) begin
    if (send_response) begin
      ring_out_data <= {RING_RESPONSE, ring_node_id, req_address, req_data};
    end else if (send_event) begin
      ring_out_data <= {RING_EVENT, ring_node_id, EVENT_NEAR_TIMEOUT, event_detail};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // Event handshake, rclk side
  sync_bit u_event_req_sync (
    .clk   (rclk),
    .rst_n (r_rst_n),
    .d     (event_req_l),
    .q     (event_req_r)
  );

  always_ff @(posedge rclk) begin
    if (!r_rst_n) begin
      event_ack_r <= 1'b0;
    end else if (send_event) begin
      event_ack_r <= 1'b1;
    end else if (!event_req_r) begin
      event_ack_r <= 1'b0;
    end
  end

  // Acknowledges into rclk
  sync_bit u_l_ack_sync (
    .clk   (rclk),
    .rst_n (r_rst_n),
    .d     (l_ack_l),
    .q     (l_ack_r)
  );

  sync_bit u_e_ack_sync (
    .clk   (rclk),
    .rst_n (r_rst_n),
    .d     (e_ack_e),
    .q     (e_ack_r)
  );

  // lclk access. The pending flag covers both phases of the access and the whole event
  // handshake, so the core is awake to drop l_ack_l and to see the event acknowledge.
  logic l_access;

  sync_bit u_l_req_sync (
    .clk   (lclk_on),
    .rst_n (l_rst_n),
    .d     (l_req_r),
    .q     (l_req_l)
  );

  assign l_access = l_req_l & ~l_ack_l;
  assign ring_l_pending = (l_req_l ^ l_ack_l) | event_req_l | event_ack_l;

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      l_ack_l <= 1'b0;
    end else if (l_access) begin
      l_ack_l <= 1'b1;
    end else if (!l_req_l) begin
      l_ack_l <= 1'b0;
    end
  end

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      cfg_retry_window <= 12'd0;
      cfg_warn_threshold <= 12'd0;
      cfg_tick_divide <= 16'd1062;
      cfg_completer_id <= 16'd0;
      cfg_l_holdoff <= 8'd16;
    end else if (l_access && req_write) begin
      case (req_address)
        ADDR_RETRY_WINDOW:   cfg_retry_window <= req_data[11:0];
        ADDR_WARN_THRESHOLD: cfg_warn_threshold <= req_data[11:0];
        ADDR_TICK_DIVIDE:    cfg_tick_divide <= req_data[15:0];
        ADDR_COMPLETER_ID:   cfg_completer_id <= req_data[15:0];
        ADDR_L_HOLDOFF:      cfg_l_holdoff <= req_data[7:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge lclk_core) begin
    if (l_access) begin
      case (req_address)
        ADDR_RETRY_WINDOW:    l_rdata <= {4'd0, cfg_retry_window};
        ADDR_WARN_THRESHOLD:  l_rdata <= {4'd0, cfg_warn_threshold};
        ADDR_TICK_DIVIDE:     l_rdata <= cfg_tick_divide;
        ADDR_COMPLETER_ID:    l_rdata <= cfg_completer_id;
        ADDR_L_HOLDOFF:       l_rdata <= {8'd0, cfg_l_holdoff};
        ADDR_RX_DROPS:        l_rdata <= stat_rx_drops;
        ADDR_UNMATCHED_DROPS: l_rdata <= stat_unmatched_drops;
        ADDR_CUT_TLPS:        l_rdata <= stat_cut_tlps;
        ADDR_CRS_SENT:        l_rdata <= stat_crs_sent;
        ADDR_ABORTS_SENT:     l_rdata <= stat_aborts_sent;
        ADDR_LIVE_ENTRIES:    l_rdata <= {9'd0, stat_live_entries};
        default:              l_rdata <= 16'd0;
      endcase
    end
  end

  // Event handshake, lclk side
  sync_bit u_event_ack_sync (
    .clk   (lclk_core),
    .rst_n (l_rst_n),
    .d     (event_ack_r),
    .q     (event_ack_l)
  );

  assign event_ready = ~event_req_l & ~event_ack_l;

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      event_req_l <= 1'b0;
    end else if (event_valid && event_ready) begin
      event_req_l <= 1'b1;
    end else if (event_ack_l) begin
      event_req_l <= 1'b0;
    end
  end

  always_ff @(posedge lclk_core) begin
    if (event_valid && event_ready) begin
      event_entry_l <= event_entry;
    end
  end

  // eclk access
  logic e_access;

  sync_bit u_e_req_sync (
    .clk   (eclk_on),
    .rst_n (e_rst_n),
    .d     (e_req_r),
    .q     (e_req_e)
  );

  assign e_access = e_req_e & ~e_ack_e;
  assign ring_e_pending = e_req_e ^ e_ack_e;

  always_ff @(posedge eclk_core) begin
    if (!e_rst_n) begin
      e_ack_e <= 1'b0;
    end else if (e_access) begin
      e_ack_e <= 1'b1;
    end else if (!e_req_e) begin
      e_ack_e <= 1'b0;
    end
  end

  always_ff @(posedge eclk_core) begin
    if (!e_rst_n) begin
      cfg_e_holdoff <= 8'd16;
    end else if (e_access && req_write && req_address == ADDR_E_HOLDOFF) begin
      cfg_e_holdoff <= req_data[7:0];
    end
  end

  always_ff @(posedge eclk_core) begin
    if (e_access) begin
      case (req_address)
        ADDR_E_HOLDOFF:     e_rdata <= {8'd0, cfg_e_holdoff};
        ADDR_REPLAYS:       e_rdata <= stat_replays;
        ADDR_LOST_MESSAGES: e_rdata <= stat_lost_messages;
        default:            e_rdata <= 16'd0;
      endcase
    end
  end

endmodule
