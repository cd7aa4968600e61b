// TAP driver

`timescale 1ns/1ps

module l1d_tb_tap
  import l1d_tb_pkg::*;
(
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam realtime HALF_PERIOD = 10.0;

  bit running = 1;

  // Free-running TCK that can be parked low
  initial begin
    tck = 0;
    tms = 1;
    tdi = 0;
    #3.1;
    forever begin
      #(HALF_PERIOD);
      if (running || tck) tck = ~tck;
    end
  end

  // Exit1-DR reached, one tck before Update-DR
  event dr_exit;

  task automatic stop_clock();
    running = 0;
    wait (tck == 1'b0);
  endtask

  task automatic start_clock();
    running = 1;
  endtask

  // Drive TMS and TDI at the falling edge, sample TDO at the rising edge
  task automatic step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic steps(bit tms_value, int count);
    bit unused;
    repeat (count) step(tms_value, 1'b0, unused);
  endtask

  // Five TMS ones reach Test-Logic-Reset from any state, then go to Run-Test/Idle
  task automatic reset_by_tms();
    steps(1'b1, 5);
    steps(1'b0, 1);
  endtask

  // From Run-Test/Idle through Shift-IR and back
  task automatic shift_ir(logic [3:0] code, output logic [3:0] captured);
    bit out_bit;
    steps(1'b1, 2);
    steps(1'b0, 2);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], out_bit);
      captured[i] = out_bit;
    end
    steps(1'b1, 1);
    steps(1'b0, 1);
  endtask

  task automatic load_ir(logic [3:0] code);
    logic [3:0] unused;
    shift_ir(code, unused);
  endtask

  // From Run-Test/Idle through Shift-DR and back, least significant bit first
  task automatic shift_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit out_bit;
    data_out = 0;
    steps(1'b1, 1);
    steps(1'b0, 2);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    -> dr_exit;
    steps(1'b1, 1);
    steps(1'b0, 1);
  endtask

endmodule
