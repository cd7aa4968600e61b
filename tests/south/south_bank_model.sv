// Bank model for the MBIST bus

module south_bank_model (
  input             clk,
  input             rst_n,
  input             mbist_mode,
  input             mbist_valid,
  input             mbist_write,
  input      [7:0]  mbist_addr,
  input             mbist_data,
  input      [79:0] mbist_enable,
  output     [79:0] mbist_fail,
  output reg [7:0]  banks_empty,
  output reg        banks_sweeping
);

  localparam [79:0] SMALL_MACROS = {8{10'b10_1111_0000}};

  // Stuck cells: macro, address, stuck value
  integer     fault_count;
  integer     fault_macro [0:7];
  integer     fault_address [0:7];
  reg         fault_value [0:7];

  reg [79:0]  memory [0:255];
  reg [91:0]  out_stage0;
  reg [91:0]  out_stage1;
  reg [91:0]  bank_op;
  reg [79:0]  read_fail;
  reg [79:0]  fail_early;
  reg [79:0]  fail_bank;
  reg [79:0]  fail_stage0;
  reg [79:0]  fail_stage1;
  reg         mode_at_bank;
  reg         mode_last;
  integer     sweep_count;
  integer     errors;
  integer     reads;
  integer     writes;
  integer     macro;
  integer     index;

  initial begin
    fault_count = 0;
    errors = 0;
    reads = 0;
    writes = 0;
    banks_empty = 8'hFF;
    banks_sweeping = 1'b0;
    sweep_count = 0;
  end

  function automatic bit stored(input integer macro_number, input integer address);
    bit value;
    value = memory[address][macro_number];
    for (int k = 0; k < fault_count; k++) begin
      if (fault_macro[k] == macro_number && fault_address[k] == address) begin
        value = fault_value[k];
      end
    end
    return value;
  endfunction

  // Two stages out, the bank collar, the macro, compare, report, two stages back
  always @(posedge clk) begin
    if (!rst_n) begin
      out_stage0 <= 92'd0;
      out_stage1 <= 92'd0;
      bank_op <= 92'd0;
      read_fail <= 80'd0;
      fail_early <= 80'd0;
      fail_bank <= 80'd0;
      fail_stage0 <= 80'd0;
      fail_stage1 <= 80'd0;
      mode_at_bank <= 1'b0;
    end else begin
      out_stage0 <= {mbist_mode, mbist_valid, mbist_write, mbist_addr, mbist_data, mbist_enable};
      out_stage1 <= out_stage0;
      bank_op <= out_stage1;
      mode_at_bank <= out_stage1[91];

      // Macro access on the edge after the collar samples
      read_fail <= 80'd0;
      if (bank_op[90]) begin
        if (!bank_op[91]) begin
          $display("ERROR: MBIST operation without mbist_mode at the bank");
          errors = errors + 1;
        end
        if (bank_op[88:81] >= 8'd32 && |(bank_op[79:0] & SMALL_MACROS)) begin
          $display("ERROR: 32-word macro enabled at address %0d", bank_op[88:81]);
          errors = errors + 1;
        end
        if (bank_op[89]) begin
          writes = writes + 1;
          for (macro = 0; macro < 80; macro++) begin
            if (bank_op[macro]) begin
              memory[bank_op[88:81]][macro] = bank_op[80];
            end
          end
        end else begin
          reads = reads + 1;
          for (macro = 0; macro < 80; macro++) begin
            if (bank_op[macro] && stored(macro, bank_op[88:81]) != bank_op[80]) begin
              read_fail[macro] <= 1'b1;
            end
          end
        end
      end else if (|bank_op[79:0]) begin
        $display("ERROR: mbist_enable set without mbist_valid");
        errors = errors + 1;
      end

      // Compare, then report
      fail_early <= read_fail;
      fail_bank <= fail_early;
      fail_stage0 <= fail_bank;
      fail_stage1 <= fail_stage0;
    end
  end

  assign mbist_fail = fail_stage1;

  // Flag the macros taken from a bank that is not empty
  always @(posedge clk) begin
    if (mode_at_bank && !mode_last && banks_empty != 8'hFF) begin
      $display("ERROR: mbist_mode reached the banks with empty flags %b", banks_empty);
      errors = errors + 1;
    end
  end

  // Sweep after MBIST hands the macros back
  always @(posedge clk) begin
    mode_last <= mode_at_bank;
    if (mode_at_bank) begin
      banks_sweeping <= 1'b0;
    end else if (mode_last) begin
      banks_sweeping <= 1'b1;
      sweep_count = 0;
    end else if (banks_sweeping) begin
      sweep_count = sweep_count + 1;
      if (sweep_count == 256) begin
        banks_sweeping <= 1'b0;
      end
    end
  end

  // Clear every cell before a run
  task automatic fill(input bit value);
    for (index = 0; index < 256; index++) begin
      memory[index] = {80{value}};
    end
  endtask

  task automatic add_fault(input integer macro_number, input integer address, input bit value);
    fault_macro[fault_count] = macro_number;
    fault_address[fault_count] = address;
    fault_value[fault_count] = value;
    fault_count = fault_count + 1;
  endtask

  task automatic clear_faults();
    fault_count = 0;
  endtask

endmodule
