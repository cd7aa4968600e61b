// South strip of the top

module l1d_south (
  input         clk,
  input         core_rst_n,
  input         hclk,
  input         hresetn,
  input         tck,
  input         trst_n,
  input         tms,
  input         tdi,
  output        tdo,
  input         test_mode,

  input         ahb_hsel,
  input  [11:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output        ahb_hreadyout,
  output        ahb_hresp,
  output [31:0] ahb_hrdata,

  input  [1:0]  event_loads,
  input  [1:0]  event_hits,
  input  [1:0]  event_misses,
  input  [1:0]  event_replays,
  input         event_stores,
  input         event_fills,
  input         event_writebacks,
  input         event_probes,

  input         link_up,
  input         banks_sweeping,
  input         drained,
  input  [7:0]  banks_empty,

  output        mbist_mode,
  output        mbist_valid,
  output        mbist_write,
  output [7:0]  mbist_addr,
  output        mbist_data,
  output [79:0] mbist_enable,
  input  [79:0] mbist_fail,
  output        mbist_active
);

  wire        tap_rst_n;
  wire        start_rst_n;
  wire        start_request;
  wire [7:0]  start_command;
  wire        status_request;
  wire [19:0] status_hold;
  wire        status_ack;
  wire        mbist_running;
  wire        mbist_done;
  wire        mbist_failed;
  wire        mbist_refused;
  wire [19:0] mbist_result;
  wire        access_request;
  wire [3:0]  access_index;
  wire        access_write;
  wire        access_write_bit;
  wire        access_ack;
  wire [31:0] access_response;
  wire        link_up_q;
  wire        sweeping_q;
  wire        drained_q;

  // TAP reset, released on tck
  l1d_reset_sync u_tap_reset_sync (
    .clk      (tck),
    .rst_n_in (trst_n),
    .test_mode(test_mode),
    .rst_n_out(tap_rst_n)
  );

  // TAP reset for the start receiver, released on clk
  l1d_reset_sync u_start_reset_sync (
    .clk      (clk),
    .rst_n_in (trst_n),
    .test_mode(test_mode),
    .rst_n_out(start_rst_n)
  );

  l1d_tap u_tap (
    .tck           (tck),
    .tap_rst_n     (tap_rst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .start_request (start_request),
    .start_command (start_command),
    .status_request(status_request),
    .status_hold   (status_hold),
    .status_ack    (status_ack)
  );

  l1d_mbist_ctrl u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start_rst_n   (start_rst_n),
    .start_request (start_request),
    .start_command (start_command),
    .status_request(status_request),
    .status_hold   (status_hold),
    .status_ack    (status_ack),
    .link_up       (link_up),
    .drained       (drained),
    .banks_empty   (banks_empty),
    .mbist_mode    (mbist_mode),
    .mbist_valid   (mbist_valid),
    .mbist_write   (mbist_write),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_enable  (mbist_enable),
    .mbist_fail    (mbist_fail),
    .mbist_active  (mbist_active),
    .running       (mbist_running),
    .done          (mbist_done),
    .fail          (mbist_failed),
    .refused       (mbist_refused),
    .result        (mbist_result)
  );

  l1d_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .access_request  (access_request),
    .access_index    (access_index),
    .access_write    (access_write),
    .access_write_bit(access_write_bit),
    .access_ack      (access_ack),
    .access_response (access_response),
    .event_loads     (event_loads),
    .event_hits      (event_hits),
    .event_misses    (event_misses),
    .event_replays   (event_replays),
    .event_stores    (event_stores),
    .event_fills     (event_fills),
    .event_writebacks(event_writebacks),
    .event_probes    (event_probes),
    .link_up         (link_up),
    .banks_sweeping  (banks_sweeping),
    .drained         (drained),
    .link_up_q       (link_up_q),
    .sweeping_q      (sweeping_q),
    .drained_q       (drained_q),
    .mbist_result    (mbist_result)
  );

  l1d_ahb_slave u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .access_request  (access_request),
    .access_index    (access_index),
    .access_write    (access_write),
    .access_write_bit(access_write_bit),
    .access_ack      (access_ack),
    .access_response (access_response),
    .core_rst_n      (core_rst_n),
    .link_up         (link_up_q),
    .banks_sweeping  (sweeping_q),
    .mbist_running   (mbist_running),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_failed),
    .mbist_refused   (mbist_refused),
    .drained         (drained_q)
  );

endmodule
