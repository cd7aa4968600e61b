// AHB-Lite slave patch: map 0x030 and the new ID

module l1d_rev2_ahb_patch (
  input         hresetn,
  input         ahb_hsel,
  input         ahb_hready,
  input  [1:0]  ahb_htrans,
  input  [11:0] ahb_haddr,
  input  [2:0]  ahb_hsize,
  input  [2:0]  state_n,
  input  [1:0]  status_sync_n,
  input         old_state_1,
  output        new_state_1,
  input         old_hresp,
  output        new_hresp,
  input  [1:0]  old_hrdata,
  output [1:0]  new_hrdata
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] ERROR_SECOND = 3'd2;

  wire [2:0] state = ~state_n;
  wire       core_down = status_sync_n[1] || status_sync_n[0];
  wire       transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  wire       address_phase = hresetn && (state == IDLE || state == ERROR_SECOND) && transfer;
  wire [3:0] index = ahb_haddr[5:2];

  // A word read or write of 0x030 now starts a core access (CORE_START) where revision 1 answered
  // ERROR (ERROR_FIRST). The two states differ in state bit 1 and in the response.
  wire store_stalls_access = address_phase && (ahb_haddr[11:6] == 6'd0) && (ahb_haddr[1:0] == 2'd0) &&
                             (index == 4'd12) && (ahb_hsize == 3'b010) && !core_down;

  assign new_state_1 = store_stalls_access ? 1'b1 : old_state_1;
  assign new_hresp = store_stalls_access ? 1'b0 : old_hresp;

  // ID 0x4C314402: the two low bits change
  wire id_read = address_phase && (index == 4'd0);

  assign new_hrdata = id_read ? 2'b10 : old_hrdata;

endmodule
