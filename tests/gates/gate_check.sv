// ============================================================================
// gate_check.sv
// Macro clock edges against chip-enable cycles
// ============================================================================

module macro_count #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic macro_clk,
  input logic ce,
  input logic we
);

  longint cycles;
  longint reads;
  longint writes;
  longint unknown;
  longint before_reset;
  longint edges;
  longint mismatches;
  bit     known;
  bit     enabled_now;
  bit     edge_now;

  initial begin
    cycles       = 0;
    reads        = 0;
    writes       = 0;
    unknown      = 0;
    before_reset = 0;
    edges        = 0;
    mismatches   = 0;
    known        = 0;
    enabled_now  = 0;
    edge_now     = 0;
  end

  // Chip enable as the macro samples it at the clock edge. The enable is
  // unknown until the reset has reached its registers, and those cycles are
  // counted apart.
  always @(posedge clk) begin
    known |= (ce === 1'b0 || ce === 1'b1);
    cycles++;
    enabled_now = (ce === 1'b1);
    if (!known) begin
      before_reset++;
    end else if (ce === 1'b1 && we === 1'b1) begin
      writes++;
    end else if (ce === 1'b1) begin
      reads++;
    end else if (ce !== 1'b0) begin
      unknown++;
    end
  end

  // The gated edge follows the clock edge in the same time step
  always @(posedge macro_clk) begin
    if (macro_clk === 1'b1 && known) begin
      edges++;
      if (clk !== 1'b1) begin
        mismatches++;
        if (mismatches <= 3) begin
          $display("ERROR %s: gated clock edge at %0t outside the clock's high phase", NAME, $time);
        end
      end
      edge_now = 1;
    end
  end

  // Cycle by cycle: one gated edge in every enabled cycle and none otherwise
  always @(negedge clk) begin
    if (known && edge_now != enabled_now) begin
      mismatches++;
      if (mismatches <= 3) begin
        $display("ERROR %s: cycle %0d has chip enable %0b and %0s gated clock edge", NAME, cycles,
                 enabled_now, edge_now ? "a" : "no");
      end
    end
    edge_now = 0;
  end

  task automatic report(input bit measure, inout int errors);
    longint enabled;
    enabled = reads + writes;
    $display("macro %-12s cycles %6d before reset %2d read %6d write %6d idle %6d unknown %2d edges %6d enabled %5.1f%% apart %0d",
             NAME, cycles, before_reset, reads, writes, cycles - before_reset - enabled - unknown,
             unknown, edges, 100.0 * enabled / (cycles - before_reset), mismatches);
    if (unknown != 0 || (!measure && (edges != enabled || mismatches != 0))) begin
      $display("ERROR %s: %0d clock edges for %0d enabled cycles, %0d cycles apart, %0d with the enable unknown",
               NAME, edges, enabled, mismatches, unknown);
      errors++;
    end
  endtask

endmodule

module bank_rule #(
  parameter int BANK = 0
) (
  input logic        clk,
  input logic        core_reset,
  input logic        write_valid,
  input logic [5:0]  grant,
  input logic [17:0] read_banks,
  input logic        ce
);

  // A bank reads or writes in cycle t only if the parameter write or a
  // granted quad read of that bank asked for it in cycle t - 1, outside the
  // core reset. The rule is taken from the per-read grants of the quad
  // fetch, so that a wrong bank enable shows even where the gate opens with
  // it, and an access that no port asked for costs power unseen.
  logic   expected;
  bit     started;
  longint errors;

  initial begin
    started = 0;
    errors  = 0;
  end

  always @(posedge clk) begin
    logic requested;
    if (started && ce !== (expected && core_reset !== 1'b1)) begin
      errors++;
      if (errors <= 3) begin
        $display("ERROR bank%0d: chip enable %b at %0t where the write and the grants ask %b",
                 BANK, ce, $time, expected && core_reset !== 1'b1);
      end
    end
    requested = (write_valid === 1'b1);
    for (int r = 0; r < 6; r++) begin
      if (grant[r] === 1'b1 && read_banks[3*r +: 3] == 3'(BANK)) begin
        requested = 1'b1;
      end
    end
    expected = requested && core_reset !== 1'b1;
    started |= (core_reset === 1'b1);
  end

endmodule

module gate_check;

  localparam int MACROS = 12;

  // Run: the testbench's own plusargs; +gate_measure reports without judging
  bit measure;
  initial measure = $test$plusargs("gate_measure");

  // Macros
  macro_count #(.NAME("bank0")) u_bank0 (
    .clk       (attribute_setup_tb.dut.u_param_buffer.g_bank[0].u_bank.clk),
    .macro_clk (attribute_setup_tb.dut.u_param_buffer.g_bank[0].u_bank.u_macro.clk),
    .ce        (attribute_setup_tb.dut.u_param_buffer.g_bank[0].u_bank.u_macro.ce_in),
    .we        (attribute_setup_tb.dut.u_param_buffer.g_bank[0].u_bank.u_macro.we_in));
  macro_count #(.NAME("bank1")) u_bank1 (
    .clk       (attribute_setup_tb.dut.u_param_buffer.g_bank[1].u_bank.clk),
    .macro_clk (attribute_setup_tb.dut.u_param_buffer.g_bank[1].u_bank.u_macro.clk),
    .ce        (attribute_setup_tb.dut.u_param_buffer.g_bank[1].u_bank.u_macro.ce_in),
    .we        (attribute_setup_tb.dut.u_param_buffer.g_bank[1].u_bank.u_macro.we_in));
  macro_count #(.NAME("bank2")) u_bank2 (
    .clk       (attribute_setup_tb.dut.u_param_buffer.g_bank[2].u_bank.clk),
    .macro_clk (attribute_setup_tb.dut.u_param_buffer.g_bank[2].u_bank.u_macro.clk),
    .ce        (attribute_setup_tb.dut.u_param_buffer.g_bank[2].u_bank.u_macro.ce_in),
    .we        (attribute_setup_tb.dut.u_param_buffer.g_bank[2].u_bank.u_macro.we_in));
  macro_count #(.NAME("bank3")) u_bank3 (
    .clk       (attribute_setup_tb.dut.u_param_buffer.g_bank[3].u_bank.clk),
    .macro_clk (attribute_setup_tb.dut.u_param_buffer.g_bank[3].u_bank.u_macro.clk),
    .ce        (attribute_setup_tb.dut.u_param_buffer.g_bank[3].u_bank.u_macro.ce_in),
    .we        (attribute_setup_tb.dut.u_param_buffer.g_bank[3].u_bank.u_macro.we_in));
  macro_count #(.NAME("bank4")) u_bank4 (
    .clk       (attribute_setup_tb.dut.u_param_buffer.g_bank[4].u_bank.clk),
    .macro_clk (attribute_setup_tb.dut.u_param_buffer.g_bank[4].u_bank.u_macro.clk),
    .ce        (attribute_setup_tb.dut.u_param_buffer.g_bank[4].u_bank.u_macro.ce_in),
    .we        (attribute_setup_tb.dut.u_param_buffer.g_bank[4].u_bank.u_macro.we_in));
  macro_count #(.NAME("bank5")) u_bank5 (
    .clk       (attribute_setup_tb.dut.u_param_buffer.g_bank[5].u_bank.clk),
    .macro_clk (attribute_setup_tb.dut.u_param_buffer.g_bank[5].u_bank.u_macro.clk),
    .ce        (attribute_setup_tb.dut.u_param_buffer.g_bank[5].u_bank.u_macro.ce_in),
    .we        (attribute_setup_tb.dut.u_param_buffer.g_bank[5].u_bank.u_macro.we_in));
  macro_count #(.NAME("bank6")) u_bank6 (
    .clk       (attribute_setup_tb.dut.u_param_buffer.g_bank[6].u_bank.clk),
    .macro_clk (attribute_setup_tb.dut.u_param_buffer.g_bank[6].u_bank.u_macro.clk),
    .ce        (attribute_setup_tb.dut.u_param_buffer.g_bank[6].u_bank.u_macro.ce_in),
    .we        (attribute_setup_tb.dut.u_param_buffer.g_bank[6].u_bank.u_macro.we_in));
  macro_count #(.NAME("bank7")) u_bank7 (
    .clk       (attribute_setup_tb.dut.u_param_buffer.g_bank[7].u_bank.clk),
    .macro_clk (attribute_setup_tb.dut.u_param_buffer.g_bank[7].u_bank.u_macro.clk),
    .ce        (attribute_setup_tb.dut.u_param_buffer.g_bank[7].u_bank.u_macro.ce_in),
    .we        (attribute_setup_tb.dut.u_param_buffer.g_bank[7].u_bank.u_macro.we_in));
  macro_count #(.NAME("position0")) u_position0 (
    .clk       (attribute_setup_tb.dut.u_position_table.u_sram0.clk),
    .macro_clk (attribute_setup_tb.dut.u_position_table.u_sram0.u_macro.clk),
    .ce        (attribute_setup_tb.dut.u_position_table.u_sram0.u_macro.ce_in),
    .we        (attribute_setup_tb.dut.u_position_table.u_sram0.u_macro.we_in));
  macro_count #(.NAME("position1")) u_position1 (
    .clk       (attribute_setup_tb.dut.u_position_table.u_sram1.clk),
    .macro_clk (attribute_setup_tb.dut.u_position_table.u_sram1.u_macro.clk),
    .ce        (attribute_setup_tb.dut.u_position_table.u_sram1.u_macro.ce_in),
    .we        (attribute_setup_tb.dut.u_position_table.u_sram1.u_macro.we_in));
  macro_count #(.NAME("record_low")) u_record_low (
    .clk       (attribute_setup_tb.dut.u_triangle_buffer.u_record_low.clk),
    .macro_clk (attribute_setup_tb.dut.u_triangle_buffer.u_record_low.u_macro.clk),
    .ce        (attribute_setup_tb.dut.u_triangle_buffer.u_record_low.u_macro.ce_in),
    .we        (attribute_setup_tb.dut.u_triangle_buffer.u_record_low.u_macro.we_in));
  macro_count #(.NAME("record_high")) u_record_high (
    .clk       (attribute_setup_tb.dut.u_triangle_buffer.u_record_high.clk),
    .macro_clk (attribute_setup_tb.dut.u_triangle_buffer.u_record_high.u_macro.clk),
    .ce        (attribute_setup_tb.dut.u_triangle_buffer.u_record_high.u_macro.ce_in),
    .we        (attribute_setup_tb.dut.u_triangle_buffer.u_record_high.u_macro.we_in));

  // Bank enables against the write and the grants
  logic [17:0] read_banks;

  assign read_banks = {attribute_setup_tb.dut.u_quad_fetch.stage_bank[5],
                       attribute_setup_tb.dut.u_quad_fetch.stage_bank[4],
                       attribute_setup_tb.dut.u_quad_fetch.stage_bank[3],
                       attribute_setup_tb.dut.u_quad_fetch.stage_bank[2],
                       attribute_setup_tb.dut.u_quad_fetch.stage_bank[1],
                       attribute_setup_tb.dut.u_quad_fetch.stage_bank[0]};

  for (genvar b = 0; b < 8; b++) begin : g_rule
    bank_rule #(.BANK(b)) u_rule (
      .clk         (attribute_setup_tb.dut.u_param_buffer.clk),
      .core_reset  (attribute_setup_tb.dut.u_param_buffer.core_reset),
      .write_valid (attribute_setup_tb.dut.u_param_buffer.write_valid),
      .grant       (attribute_setup_tb.dut.u_quad_fetch.grant),
      .read_banks  (read_banks),
      .ce          (attribute_setup_tb.dut.u_param_buffer.g_bank[b].u_bank.ce));
  end

  // Table
  final begin
    int errors;
    longint rule_errors;
    errors = 0;
    u_bank0.report(measure, errors);
    u_bank1.report(measure, errors);
    u_bank2.report(measure, errors);
    u_bank3.report(measure, errors);
    u_bank4.report(measure, errors);
    u_bank5.report(measure, errors);
    u_bank6.report(measure, errors);
    u_bank7.report(measure, errors);
    u_position0.report(measure, errors);
    u_position1.report(measure, errors);
    u_record_low.report(measure, errors);
    u_record_high.report(measure, errors);
    rule_errors = g_rule[0].u_rule.errors + g_rule[1].u_rule.errors + g_rule[2].u_rule.errors
                + g_rule[3].u_rule.errors + g_rule[4].u_rule.errors + g_rule[5].u_rule.errors
                + g_rule[6].u_rule.errors + g_rule[7].u_rule.errors;
    $display("bank enables: %0d cycles against the write and the grants", rule_errors);
    if (!measure && rule_errors != 0) begin
      errors++;
    end
    if (measure) begin
      $display("PASS gate-measure: %0d macros counted", MACROS);
    end else if (errors == 0) begin
      $display("PASS gate-check: %0d macros, every clock edge on an enabled cycle", MACROS);
    end else begin
      $display("FAIL gate-check: %0d of %0d macros with clock edges outside their enabled cycles or bank enables no port asked for",
               errors, MACROS);
    end
  end

endmodule
