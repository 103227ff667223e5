// SRAM models with fault injection

`timescale 1ns/1ps

package sram_fault_pkg;

  localparam int SRAMS = 10;

  typedef enum int {
    NO_FAULT,
    STUCK_0,
    STUCK_1,
    COUPLING
  } fault_kind_t;

  // Fault the bench has asked for
  int          fault_memory = -1;
  fault_kind_t fault_kind = NO_FAULT;
  int          fault_address = 0;
  int          fault_victim = 0;
  int          fault_bit = 0;

  // Memory models that have found their SRAM, and the cell changes made so far
  logic [SRAMS-1:0] fault_sites = '0;
  int               fault_changes = 0;

  function automatic string sram_name(input int index);
    case (index)
      0: return "TPL_A0";
      1: return "TPL_A1";
      2: return "TPL_B0";
      3: return "TPL_B1";
      4: return "NCS0";
      5: return "NCS1";
      6: return "NCS2";
      7: return "NCS3";
      8: return "WIN0";
      9: return "WIN1";
      default: return "none";
    endcase
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Map an instance path to the fail-bit order, in RTL and in netlists alike
  function automatic int site_of(input string path);
    string collars [SRAMS];

    collars = '{"u_templates_a.u_sram0.", "u_templates_a.u_sram1.",
                "u_templates_b.u_sram0.", "u_templates_b.u_sram1.",
                "u_nc_buffer.u_sram0.", "u_nc_buffer.u_sram1.",
                "u_nc_buffer.u_sram2.", "u_nc_buffer.u_sram3.",
                "u_windows.u_sram_low.", "u_windows.u_sram_high."};
    for (int i = 0; i < SRAMS; i++)
      if (contains(path, collars[i]))
        return i;
    return -1;
  endfunction

  function automatic fault_kind_t kind_from_text(input string text);
    if (text == "stuck0")
      return STUCK_0;
    if (text == "stuck1")
      return STUCK_1;
    if (text == "coupling")
      return COUPLING;
    return NO_FAULT;
  endfunction

  function automatic string kind_text(input fault_kind_t kind);
    case (kind)
      STUCK_0: return "stuck0";
      STUCK_1: return "stuck1";
      COUPLING: return "coupling";
      default: return "none";
    endcase
  endfunction

  // Take item INDEX of a plusarg list such as 0,4,9, or an empty string past its end
  function automatic string list_item(input string text, input int index);
    int start;
    int count;

    start = 0;
    count = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (count == index && i > start)
          return text.substr(start, i - 1);
        if (count == index)
          return "";
        count++;
        start = i + 1;
      end
    return "";
  endfunction

  // Number of an SRAM in fail-bit order, or -1 for anything else
  function automatic int memory_from_text(input string text);
    if (text.len() == 1 && text[0] >= "0" && text[0] <= "9")
      return text.atoi();
    return -1;
  endfunction

  function automatic int list_length(input string text);
    int count;

    count = 0;
    while (list_item(text, count) != "")
      count++;
    return count;
  endfunction

  // Place a fault on one SRAM, on a cell that every depth and width holds.
  // The victim differs from the aggressor in address bits 0 and 6, so it lies above the
  // aggressor for some SRAMs and below it for others.
  function automatic void inject(input int memory, input fault_kind_t kind);
    fault_address = (37 * memory + 11) % 256;
    fault_victim = fault_address ^ 8'h41;
    fault_bit = (5 * memory + 3) % 16;
    fault_kind = kind;
    fault_memory = memory;
  endfunction

  function automatic void remove();
    fault_memory = -1;
    fault_kind = NO_FAULT;
  endfunction

  function automatic string describe();
    if (fault_kind == COUPLING)
      return $sformatf("%s coupling, aggressor word %0d, victim word %0d, bit %0d", sram_name(fault_memory), fault_address, fault_victim, fault_bit);
    return $sformatf("%s %s, word %0d bit %0d", sram_name(fault_memory), kind_text(fault_kind), fault_address, fault_bit);
  endfunction

endpackage

// Fault logic on one memory. CORE is an SRAM_1P_behavioral_bm_bist instance and SITE
// its index in the fail-bit order. The cells are changed on the falling
// clock edge only, so that the model's own reads and writes on the rising edge see a
// settled array. A stuck cell is rewritten after every edge. A coupling fault copies
// every change of the aggressor bit into the victim bit.
`define SRAM_FAULT_LOGIC(CORE, SITE) \
  bit   fault_armed = 1'b0; \
  logic fault_aggressor = 1'b0; \
  always @(negedge CORE.CLK_MUX) begin \
    if (fault_memory != (SITE)) begin \
      fault_armed <= 1'b0; \
    end else if (fault_kind == STUCK_0 || fault_kind == STUCK_1) begin \
      if (CORE.memory[fault_address][fault_bit] !== (fault_kind == STUCK_1)) begin \
        CORE.memory[fault_address][fault_bit] <= (fault_kind == STUCK_1); \
        fault_changes++; \
      end \
    end else if (fault_kind == COUPLING) begin \
      if (fault_armed && CORE.memory[fault_address][fault_bit] !== fault_aggressor \
          && CORE.memory[fault_victim][fault_bit] !== CORE.memory[fault_address][fault_bit]) begin \
        CORE.memory[fault_victim][fault_bit] <= CORE.memory[fault_address][fault_bit]; \
        fault_changes++; \
      end \
      fault_aggressor <= CORE.memory[fault_address][fault_bit]; \
      fault_armed <= 1'b1; \
    end \
  end

// Macro models in place of the kit's own wrappers. Each instantiates the kit's behavioral
// core as the kit's functional model does, with the fault logic beside it.

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input          A_CLK,
  input          A_MEN,
  input          A_WEN,
  input          A_REN,
  input  [7:0]   A_ADDR,
  input  [63:0]  A_DIN,
  input          A_DLY,
  output [63:0]  A_DOUT,
  input  [63:0]  A_BM,
  input          A_BIST_CLK,
  input          A_BIST_EN,
  input          A_BIST_MEN,
  input          A_BIST_WEN,
  input          A_BIST_REN,
  input  [7:0]   A_BIST_ADDR,
  input  [63:0]  A_BIST_DIN,
  input  [63:0]  A_BIST_BM
);

  import sram_fault_pkg::*;

  int site = -1;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  initial begin
    site = site_of($sformatf("%m"));
    if (site >= 0)
      fault_sites[site] = 1'b1;
  end

  `SRAM_FAULT_LOGIC(i_SRAM_1P_behavioral_bm_bist, site)

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input          A_CLK,
  input          A_MEN,
  input          A_WEN,
  input          A_REN,
  input  [8:0]   A_ADDR,
  input  [31:0]  A_DIN,
  input          A_DLY,
  output [31:0]  A_DOUT,
  input  [31:0]  A_BM,
  input          A_BIST_CLK,
  input          A_BIST_EN,
  input          A_BIST_MEN,
  input          A_BIST_WEN,
  input          A_BIST_REN,
  input  [8:0]   A_BIST_ADDR,
  input  [31:0]  A_BIST_DIN,
  input  [31:0]  A_BIST_BM
);

  import sram_fault_pkg::*;

  int site = -1;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  initial begin
    site = site_of($sformatf("%m"));
    if (site >= 0)
      fault_sites[site] = 1'b1;
  end

  `SRAM_FAULT_LOGIC(i_SRAM_1P_behavioral_bm_bist, site)

endmodule

module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input          A_CLK,
  input          A_MEN,
  input          A_WEN,
  input          A_REN,
  input  [8:0]   A_ADDR,
  input  [15:0]  A_DIN,
  input          A_DLY,
  output [15:0]  A_DOUT,
  input  [15:0]  A_BM,
  input          A_BIST_CLK,
  input          A_BIST_EN,
  input          A_BIST_MEN,
  input          A_BIST_WEN,
  input          A_BIST_REN,
  input  [8:0]   A_BIST_ADDR,
  input  [15:0]  A_BIST_DIN,
  input  [15:0]  A_BIST_BM
);

  import sram_fault_pkg::*;

  int site = -1;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (16),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  initial begin
    site = site_of($sformatf("%m"));
    if (site >= 0)
      fault_sites[site] = 1'b1;
  end

  `SRAM_FAULT_LOGIC(i_SRAM_1P_behavioral_bm_bist, site)

endmodule
