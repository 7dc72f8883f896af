// Clock-gate and SRAM-access checks of the top, bound into the design for the gate-check testbench.

package aln_gate_check_settings;
  // Release 1.0: every gate opens in each reset cycle of its unit.
  localparam bit HELD_RESET_QUIET = 1'b0;
endpackage

package aln_gate_pkg;

  localparam int MAX_CELLS = 1400;
  localparam int MAX_MACROS = 16;
  localparam int TILES = 8;

  // GATE KINDS
  localparam int OTHER = 0;
  localparam int RING_SHIFT = 1;
  localparam int RING_HOLDING = 2;
  localparam int CAPTURE = 3;
  localparam int PENDING = 4;
  localparam int TILE_GATE = 5;
  localparam int EDGE_PIXEL = 6;
  localparam int EDGE_OPERAND = 7;
  localparam int ROW_SHIFT = 8;
  localparam int LAG_OPERAND = 9;
  localparam int LAG_PRODUCT = 10;
  localparam int LAG_ACCUMULATOR = 11;
  localparam int LAG_SHADOW = 12;
  localparam int INPUT = 13;
  localparam int KINDS = 14;

  int    cells = 0;
  string cell_name [MAX_CELLS];
  int    cell_kind [MAX_CELLS];
  int    cell_tile [MAX_CELLS];
  int    cell_delay [MAX_CELLS];          // cycles after the top's reset synchronizer that the unit sees a reset
  int    cell_macro [MAX_CELLS];          // the SRAM behind a read register's gate
  bit    cell_opens_in_reset [MAX_CELLS];
  logic  cell_ena [MAX_CELLS];
  logic  cell_se [MAX_CELLS];

  int    macros = 0;
  string macro_name [MAX_MACROS];
  bit    macro_coverage [MAX_MACROS];
  logic  macro_ce [MAX_MACROS];           // the access of the last core_clk edge, as sampled on it
  logic  macro_read [MAX_MACROS];
  longint macro_reads [MAX_MACROS];
  longint macro_writes [MAX_MACROS];

  // The instance path without escapes and spaces
  function automatic string clean_path(string path);
    string result = "";
    for (int index = 0; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ")
        result = {result, path.substr(index, index)};
    return result;
  endfunction

  function automatic bit has(string text, string part);
    if (part.len() > text.len())
      return 1'b0;
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int find(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return index;
    return -1;
  endfunction

  // The SRAM wrapper that a path lies in
  function automatic string sram_of(string path);
    string names [9] = '{"u_cov_a", "u_cov_b", "u_tmpl_a", "u_tmpl_b", "u_img_even_a", "u_img_even_b",
                         "u_img_odd_a", "u_img_odd_b", "u_score"};
    foreach (names[index])
      if (has(path, {names[index], "."}))
        return names[index];
    return "";
  endfunction

  function automatic int add_macro(string path);
    int id;
    id = macros++;
    macro_reads[id] = 0;
    macro_writes[id] = 0;
    if (id >= MAX_MACROS)
      $fatal(1, "gate check: more than %0d SRAM macros", MAX_MACROS);
    macro_name[id] = sram_of(path);
    macro_coverage[id] = macro_name[id] == "u_cov_a" || macro_name[id] == "u_cov_b";
    if (macro_name[id] == "")
      $fatal(1, "gate check: SRAM macro %s belongs to no known memory", path);
    return id;
  endfunction

  function automatic int add_cell(string path, bit reset_listed_only);
    int id;
    int at;
    id = cells++;
    if (id >= MAX_CELLS)
      $fatal(1, "gate check: more than %0d ICG cells", MAX_CELLS);
    cell_name[id] = path;
    cell_kind[id] = OTHER;
    cell_tile[id] = -1;
    cell_delay[id] = 0;
    cell_macro[id] = -1;
    at = find(path, "u_tile");
    if (at >= 0) begin
      cell_tile[id] = int'(path[at + 6]) - int'("0");
      cell_delay[id] = 2;
      if (has(path, "u_lag.u_operand_gate"))          cell_kind[id] = LAG_OPERAND;
      else if (has(path, "u_lag.u_product_gate"))     cell_kind[id] = LAG_PRODUCT;
      else if (has(path, "u_lag.u_accumulator_gate")) cell_kind[id] = LAG_ACCUMULATOR;
      else if (has(path, "u_lag.u_shadow_gate"))      cell_kind[id] = LAG_SHADOW;
      else if (has(path, "u_shift_gate"))             cell_kind[id] = ROW_SHIFT;
      else if (has(path, "u_edge_pixel_gate"))        cell_kind[id] = EDGE_PIXEL;
      else if (has(path, "u_edge_operand_gate"))      cell_kind[id] = EDGE_OPERAND;
      else if (has(path, "u_tile_gate"))              cell_kind[id] = TILE_GATE;
      else $fatal(1, "gate check: unknown tile gate %s", path);
      if (cell_tile[id] < 0 || cell_tile[id] >= TILES)
        $fatal(1, "gate check: no tile number in %s", path);
    end else if (has(path, "u_ring.u_shift_gate")) begin
      cell_kind[id] = RING_SHIFT;
    end else if (has(path, "u_ring.u_holding_gate")) begin
      cell_kind[id] = RING_HOLDING;
    end else if (has(path, "u_capture_gate")) begin
      cell_kind[id] = CAPTURE;
    end else if (has(path, "u_config.u_pending_gate")) begin
      cell_kind[id] = PENDING;
    end else if (has(path, "u_rasterizer.u_gate_entry") || has(path, "u_image_writer.u_port_gate")) begin
      cell_kind[id] = INPUT;
    end
    if (has(path, ".u_bc1."))
      cell_delay[id] = 1;
    // The plan's gate table: the gates whose registers have a synchronous reset.
    cell_opens_in_reset[id] = !reset_listed_only
                              || has(path, "u_config.u_pending_gate") || has(path, "u_image_writer.u_position_gate")
                              || has(path, "u_rasterizer.u_gate_clear") || has(path, "u_ring.u_shift_gate")
                              || has(path, "u_ring.u_holding_gate");
    return id;
  endfunction

endpackage

// On every ICG cell: posts its enable and test enable whenever they change.
module aln_gate_watch (
  input logic ENA,
  input logic SE
);
  int id = -1;

  initial begin
    id = aln_gate_pkg::add_cell(aln_gate_pkg::clean_path($sformatf("%m")), aln_gate_check_settings::HELD_RESET_QUIET);
    aln_gate_pkg::cell_ena[id] = ENA;
    aln_gate_pkg::cell_se[id] = SE;
  end

  always @(ENA, SE) begin
    if (id >= 0) begin
      aln_gate_pkg::cell_ena[id] = ENA;
      aln_gate_pkg::cell_se[id] = SE;
    end
  end
endmodule

// On every SRAM macro: posts the access that each clock edge takes.
module aln_macro_watch (
  input logic clk,
  input logic ce_in,
  input logic we_in
);
  int id = -1;

  initial
    id = aln_gate_pkg::add_macro(aln_gate_pkg::clean_path($sformatf("%m")));

  always @(posedge clk) begin
    if (id >= 0) begin
      aln_gate_pkg::macro_ce[id] = ce_in;
      aln_gate_pkg::macro_read[id] = ce_in === 1'b1 && we_in === 1'b0;
      if (ce_in === 1'b1 && we_in === 1'b0)
        aln_gate_pkg::macro_reads[id]++;
      if (ce_in === 1'b1 && we_in === 1'b1)
        aln_gate_pkg::macro_writes[id]++;
    end
  end
endmodule

// In the testbench: mirrors both reset synchronizers and judges every gate of the plan's gate table at mid-cycle.
// Reset cycles count as each unit sees the reset, two cycles late in the tiles and one late in the second
// broadcast stage. The pending configuration's gate may open outside reset only to take a flip of the ring's
// update toggle, in the 2nd to 5th core cycle after the ring edge, or in the first cycles after a core reset.
module aln_gate_checker (
  input logic core_clk,
  input logic ring_clk,
  input logic core_rst_n,
  input logic ring_rst_n,
  input logic cfg_load,
  input logic scan_en,
  input int   clips,
  input int   windows,
  input int   results,
  input int   results_taken,
  input logic res_valid,
  input logic res_ready,
  input logic [63:0] res_data
);
  import aln_gate_pkg::*;

  localparam int HISTORY = 4;
  localparam int QUIET_AFTER = 100;       // cycles from the last result until every gate is closed
  localparam int SUMMARY_AFTER = 900;     // within the testbench's tail of 1,000 cycles
  localparam int NO_EVENT = 1000;
  localparam bit QUIET = aln_gate_check_settings::HELD_RESET_QUIET;

  string  test = "";
  int     errors = 0;
  longint core_cycles = 0;
  longint judged_cycles = 0;
  longint ring_judged = 0;
  longint capture_opens = 0;
  longint pending_opens = 0;

  // RESET MIRRORS
  logic [1:0] core_sync = 2'b00;
  logic [1:0] ring_sync = 2'b00;
  int   reset_count [HISTORY];            // consecutive core reset cycles up to this cycle, now and before
  bit   armed = 1'b0;                     // every unit has been in reset
  int   since_ring_event = NO_EVENT;      // core_clk edges since a ring edge that flipped the update toggle
  bit   ring_armed = 1'b0;
  bit   ring_out_before = 1'b0;           // the ring was out of reset on its last edge
  longint quiet_from = -1;                // every unit is idle from this core cycle on
  int   flagged_axes = 0;                 // edge flags of the results taken

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_sync <= 2'b00;
    else
      core_sync <= {core_sync[0], 1'b1};
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      ring_sync <= 2'b00;
    else
      ring_sync <= {ring_sync[0], 1'b1};
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "";
    foreach (reset_count[index])
      reset_count[index] = 0;
  end

  function automatic void complain(string message);
    errors++;
    if (errors <= 5)
      $display("GATE_CHECK FAIL %s: %s at core cycle %0d", test, message, core_cycles);
  endfunction

  function automatic string level(logic value);
    return value === 1'b1 ? "open" : value === 1'b0 ? "closed" : "unknown";
  endfunction

  // RING EDGES
  // Pins are read as the edge samples them. The toggle flips on an edge with cfg_load high and on the first edge
  // after a ring reset, and the first reset edge clears it.
  always @(posedge ring_clk) begin
    bit in_reset;
    in_reset = !(ring_rst_n && ring_sync[1]);
    if (in_reset == ring_out_before || (!in_reset && cfg_load === 1'b1))
      since_ring_event = 0;
    ring_out_before = !in_reset;
    if (in_reset)
      ring_armed = 1'b1;
    if (ring_armed) begin
      ring_judged++;
      for (int id = 0; id < cells; id++) begin
        if (cell_kind[id] != RING_SHIFT && cell_kind[id] != RING_HOLDING)
          continue;
        if (cell_se[id] !== scan_en)
          complain($sformatf("%s test enable %b, scan_en %b", cell_name[id], cell_se[id], scan_en));
        if (in_reset && cell_ena[id] !== 1'b1)
          complain($sformatf("%s %s in ring reset, expected open", cell_name[id], level(cell_ena[id])));
        if (!in_reset && cell_kind[id] == RING_SHIFT && cell_ena[id] !== !cfg_load)
          complain($sformatf("%s %s with cfg_load %b", cell_name[id], level(cell_ena[id]), cfg_load));
        if (!in_reset && cell_kind[id] == RING_HOLDING && cell_ena[id] !== cfg_load)
          complain($sformatf("%s %s with cfg_load %b", cell_name[id], level(cell_ena[id]), cfg_load));
      end
    end
  end

  always @(posedge core_clk) begin
    core_cycles++;
    if (since_ring_event < NO_EVENT)
      since_ring_event++;
    if (res_valid === 1'b1 && res_ready === 1'b1 && core_rst_n === 1'b1)
      flagged_axes += int'(res_data[56]) + int'(res_data[57]);
  end

  // MID-CYCLE
  // The ports and every enable have settled, and each gate passes or holds the edge that ends this cycle.
  always @(negedge core_clk) begin
    int   open_count [TILES][KINDS];
    int   all_count [TILES][KINDS];
    int   unit_count;
    bit   in_reset;
    logic expected;

    for (int index = HISTORY - 1; index > 0; index--)
      reset_count[index] = reset_count[index - 1];
    in_reset = !(core_rst_n && core_sync[1]);
    reset_count[0] = in_reset ? reset_count[1] + 1 : 0;
    if (reset_count[2] >= 1)
      armed = 1'b1;

    if (armed) begin
      judged_cycles++;
      foreach (open_count[tile, kind]) begin
        open_count[tile][kind] = 0;
        all_count[tile][kind] = 0;
      end

      // The coverage pair is not accessed from the second cycle of a held reset on.
      if (QUIET)
        for (int id = 0; id < macros; id++)
          if (macro_coverage[id] && reset_count[1] >= 2 && macro_ce[id] !== 1'b0)
            complain($sformatf("%s accessed (ce %b) in core reset cycle %0d", macro_name[id], macro_ce[id],
                               reset_count[1]));

      for (int id = 0; id < cells; id++) begin
        if (cell_kind[id] == RING_SHIFT || cell_kind[id] == RING_HOLDING)
          continue;
        unit_count = reset_count[cell_delay[id]];
        if (cell_se[id] !== scan_en)
          complain($sformatf("%s test enable %b, scan_en %b", cell_name[id], cell_se[id], scan_en));

        // Reset: a gate that opens in reset is open in every reset cycle of its unit; with a quiet held reset
        // every other gate is closed from the second reset cycle on.
        if (unit_count >= 1 && cell_opens_in_reset[id] && cell_ena[id] !== 1'b1)
          complain($sformatf("%s %s in reset cycle %0d, expected open", cell_name[id], level(cell_ena[id]),
                             unit_count));
        if (unit_count >= 2 && !cell_opens_in_reset[id] && cell_ena[id] !== 1'b0)
          complain($sformatf("%s %s in reset cycle %0d, expected closed", cell_name[id], level(cell_ena[id]),
                             unit_count));

        // SRAM read registers: open in the cycle after a read taken outside reset, and only then. In the first
        // reset cycle a gate that does not open in reset still follows the read decided before it.
        if (cell_kind[id] == CAPTURE && (unit_count == 0 || (!cell_opens_in_reset[id] && unit_count == 1))) begin
          expected = macro_read[cell_macro[id]] && reset_count[1] == 0;
          if (cell_ena[id] !== expected)
            complain($sformatf("%s %s, expected %s as the cycle after a read", cell_name[id],
                               level(cell_ena[id]), level(expected)));
          if (cell_ena[id] === 1'b1)
            capture_opens++;
        end

        // The pending configuration takes a toggle change, and the ring right after a core reset.
        if (cell_kind[id] == PENDING && unit_count == 0 && cell_ena[id] !== 1'b0) begin
          pending_opens++;
          if (!(since_ring_event >= 1 && since_ring_event <= 4) && reset_count[1] == 0 && reset_count[2] == 0)
            complain($sformatf("%s %s %0d core edges after the last toggle flip, outside the first cycles after a core reset",
                               cell_name[id], level(cell_ena[id]), since_ring_event));
        end

        if (unit_count == 0 && cell_ena[id] !== 1'b0 && cell_ena[id] !== 1'b1)
          complain($sformatf("%s unknown outside reset", cell_name[id]));

        // Once the last result has left and no traffic is offered, every unit is idle. The input registers of
        // the rectangle and image streams load whenever their port is ready, so their gates stay open.
        if (quiet_from >= 0 && core_cycles >= quiet_from && cell_ena[id] !== 1'b0 && cell_kind[id] != INPUT)
          complain($sformatf("%s %s %0d cycles after the last result, with no traffic", cell_name[id],
                             level(cell_ena[id]), core_cycles - quiet_from + QUIET_AFTER));

        if (cell_tile[id] >= 0) begin
          all_count[cell_tile[id]][cell_kind[id]]++;
          if (cell_ena[id] === 1'b1)
            open_count[cell_tile[id]][cell_kind[id]]++;
        end
      end

      // Every lag of a tile opens its gates in the same cycles, and both lag rows their shift gates.
      foreach (open_count[tile, kind])
        if (open_count[tile][kind] != 0 && open_count[tile][kind] != all_count[tile][kind])
          for (int id = 0; id < cells; id++)
            if (cell_tile[id] == tile && cell_kind[id] == kind && cell_ena[id] !== 1'b1)
              complain($sformatf("tile %0d: %s %s where %0d of the %0d gates of its kind are open", tile,
                                 cell_name[id], level(cell_ena[id]), open_count[tile][kind], all_count[tile][kind]));
    end
  end

  // Every read register needs its memory, and the design its 1,157 gates and 9 SRAM macros.
  initial begin
    #(1.0);
    for (int id = 0; id < cells; id++) begin
      if (cell_kind[id] == CAPTURE) begin
        for (int macro = 0; macro < macros; macro++)
          if (macro_name[macro] == sram_of(cell_name[id]))
            cell_macro[id] = macro;
        if (cell_macro[id] < 0)
          $fatal(1, "gate check: no SRAM macro for %s", cell_name[id]);
      end
    end
    if (cells != 1157 || macros != 9)
      $fatal(1, "gate check: %0d ICG cells and %0d SRAM macros found, expected 1157 and 9", cells, macros);
  end

  // ACCESSES PER CLIP
  // In a run whose only core reset is the first, every clip passes every unit once, and the plan's accesses per
  // clip add up: 256 template writes by the blur, 240 and 160 image writes by the writer per window, and 4 score
  // reads by the peak fit, less the two of each axis that the result flags as an edge.
  int core_resets = 0;

  always @(negedge core_rst_n)
    core_resets++;

  function automatic longint total(string first, string second, bit writes);
    longint sum = 0;
    for (int id = 0; id < macros; id++)
      if (macro_name[id] == first || macro_name[id] == second)
        sum += writes ? macro_writes[id] : macro_reads[id];
    return sum;
  endfunction

  function automatic void count_check(string what, longint seen, longint expected, bit at_most);
    string bound = at_most ? "at most" : "expected";
    $display("GATE_CHECK %s: %s %0d, %s %0d", test, what, seen, bound, expected);
    if (at_most ? seen > expected : seen != expected)
      complain($sformatf("%s %0d, %s %0d", what, seen, bound, expected));
  endfunction

  // The counts come once every result is taken, and the summary ahead of the testbench's last line.
  initial begin
    wait (results > 0 && results_taken == results);
    quiet_from = core_cycles + QUIET_AFTER;
    if (core_resets == 1 && results == clips) begin
      count_check("template writes", total("u_tmpl_a", "u_tmpl_b", 1'b1), 256 * longint'(clips), 1'b0);
      count_check("even image writes", total("u_img_even_a", "u_img_even_b", 1'b1), 240 * longint'(windows), 1'b0);
      count_check("odd image writes", total("u_img_odd_a", "u_img_odd_b", 1'b1), 160 * longint'(windows), 1'b0);
      count_check("score reads", total("u_score", "", 1'b0), 4 * longint'(clips) - 2 * longint'(flagged_axes), 1'b0);
    end
    repeat (SUMMARY_AFTER) @(posedge core_clk);
    $display("GATE_CHECK %s: %0d gates, %0d SRAM macros, %0d core cycles, %0d ring edges, %0d read-register openings, %0d pending openings, %0d errors",
             test, cells, macros, judged_cycles, ring_judged, capture_opens, pending_opens, errors);
  end

endmodule

bind ICGx1_ASAP7_75t_L aln_gate_watch u_gate_watch (.ENA(ENA), .SE(SE));
bind fakeram_256x128 aln_macro_watch u_macro_watch (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_256x32 aln_macro_watch u_macro_watch (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind aln_tb aln_gate_checker u_gate_checker (.core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(core_rst_n),
                                             .ring_rst_n(ring_rst_n), .cfg_load(cfg_load), .scan_en(scan_en),
                                             .clips(clips), .windows(windows), .results(results),
                                             .results_taken(result_next), .res_valid(res_valid),
                                             .res_ready(res_ready), .res_data(res_data));
