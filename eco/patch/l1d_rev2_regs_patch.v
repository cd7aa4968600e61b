// Register block patch: the STORE_STALLS counter and its read

module l1d_rev2_regs_patch (
  input         clk,
  input         rst_n,
  input         event_store_stalls,
  input  [1:0]  access_state_n,
  input  [1:0]  access_check_count_n,
  input         access_request_sync_n,
  input  [5:0]  access_data_n,
  input  [31:0] old_access_response,
  output [31:0] new_access_response
);

  localparam [3:0] INDEX_CONTROL = 4'd3;
  localparam [3:0] INDEX_STORE_STALLS = 4'd12;

  // Decode the taken access as the register block does
  wire [1:0] state = ~access_state_n;
  wire [1:0] check_count = ~access_check_count_n;
  wire [5:0] request = ~access_data_n;
  wire [3:0] index = request[5:2];
  wire       write = request[1];
  wire       write_bit = request[0];
  wire       take = (state == 2'd1) && !access_request_sync_n && (check_count == 2'd2);
  wire       clear = take && write && write_bit && (index == INDEX_CONTROL);

  wire [31:0] store_stalls;

  l1d_rev2_counter_patch u_counters (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (clear),
    .event_store_stalls(event_store_stalls),
    .store_stalls      (store_stalls)
  );

  // Read STORE_STALLS where revision 1 read zero
  wire read_store_stalls = rst_n && take && !write && (index == INDEX_STORE_STALLS);

  assign new_access_response = read_store_stalls ? store_stalls : old_access_response;

endmodule
