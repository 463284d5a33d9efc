// ==========================================================================
// pll_model.sv  Pixel PLL model giving cap_clk and pll_lock
// ==========================================================================

module pll_model (
  input  logic [11:0] pll_div,
  output logic        pll_lock,
  output logic        cap_clk,

  // source timing, from the ADC source
  input  int          source_h_total,
  input  longint      source_pixel_ps,
  input  longint      source_origin_ps,

  // a test allows cap_clk above 82.5 MHz only between a source change and
  // the deadline for the safe divider
  input  logic        overclock_allowed
);

  import frc_tb_pkg::*;

  localparam longint FASTEST_PERIOD_PS = 12120;
  localparam longint IDLE_PERIOD_PS    = 100000;
  localparam longint FREE_PERIOD_PS    = 20000;

  longint lock_delay_ps = 30000;
  longint last_rise_ps  = '0;
  longint period_ps     = '0;
  longint high_ps       = '0;
  bit     aligned       = '0;
  int     lock_request  = '0;

  // A lock detector that reports the loss only after detector_delay_ps,
  // and a loop that also locks at a divider that does not fit the source
  longint detector_delay_ps = 0;
  bit     lock_any_divider  = '0;

  // rising edges, and the shortest and longest period since a test cleared
  // the range, for the capture rate of a window
  longint rise_count     = '0;
  longint shortest_ps    = '0;
  longint longest_ps     = '0;

  // runs of equal periods, for the period over a whole run
  typedef struct {
    longint start_ps;
    longint end_ps;
    longint period_ps;
    longint edges;
  } period_run_t;

  period_run_t period_runs[$];

  initial begin
    pll_lock = 1'b0;
    cap_clk  = 1'b0;
  end

  // ------------------------------------------------------------------------
  // Lock
  // ------------------------------------------------------------------------

  // The loss of lock follows every divider change. At a source change the
  // loop keeps tracking with the old divider, so lock stays high and the
  // clock follows the new line rate.
  always @(pll_div) begin
    bit stale;
    lock_request++;
    stale = pll_lock && detector_delay_ps > 0;
    if (!stale)
      pll_lock = 1'b0;
    fork
      automatic int request = lock_request;
      automatic bit held    = stale;
      relock(request, held);
    join_none
  end

  function automatic bit lockable();
    if (source_h_total == 0)
      return 1'b0;
    return lock_any_divider || pll_div == source_h_total[11:0];
  endfunction

  // The loop loses lock at once, as on a disturbance of the reference,
  // and locks again only at the next divider that fits the source
  function automatic void lose_lock();
    lock_request++;
    pll_lock = 1'b0;
  endfunction

  function automatic void clear_period_range();
    shortest_ps = '0;
    longest_ps  = '0;
  endfunction

  function automatic void add_period(longint rise, longint period);
    rise_count++;
    if (period <= 0)
      return;
    if (shortest_ps == 0 || period < shortest_ps)
      shortest_ps = period;
    if (period > longest_ps)
      longest_ps = period;
    if (period_runs.size() > 0 && period_runs[$].period_ps == period) begin
      period_runs[$].end_ps = rise;
      period_runs[$].edges++;
    end else begin
      period_runs.push_back('{rise - period, rise, period, 1});
    end
  endfunction

  // runs of at least min_edges periods, in order
  function automatic void report_periods(longint min_edges);
    foreach (period_runs[index])
      if (period_runs[index].edges >= min_edges)
        note($sformatf("cap_clk period %0d ps from %0d ns to %0d ns, %0d edges",
                       period_runs[index].period_ps, period_runs[index].start_ps / 1000,
                       period_runs[index].end_ps / 1000, period_runs[index].edges));
  endfunction

  task automatic relock(int request, bit stale);
    if (stale) begin
      #(real'(detector_delay_ps) / 1000.0);
      if (request != lock_request)
        return;
      pll_lock = 1'b0;
    end
    #(real'(lock_delay_ps) / 1000.0);
    if (request == lock_request && lockable())
      pll_lock = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // Clock
  // ------------------------------------------------------------------------

  function automatic longint next_rise(longint now);
    longint line_ps;
    longint pair_ps;
    longint grid;
    line_ps = longint'(source_h_total) * source_pixel_ps;
    pair_ps = 2 * source_pixel_ps;
    aligned = 1'b0;
    // With no source the loop runs free, so a capture reset still acts
    if (source_h_total == 0)
      return last_rise_ps + FREE_PERIOD_PS;
    if (pll_div < 12'd64)
      return last_rise_ps + IDLE_PERIOD_PS;
    if (pll_div == source_h_total[11:0]) begin
      // rising edges at a quarter of the pair, so the ADC takes whole pairs
      aligned = 1'b1;
      grid = (last_rise_ps + pair_ps - source_origin_ps - source_pixel_ps / 2 + pair_ps - 1) / pair_ps;
      if (grid < 0)
        grid = 0;
      return source_origin_ps + grid * pair_ps + source_pixel_ps / 2;
    end
    return last_rise_ps + 2 * line_ps / longint'(pll_div);
  endfunction

  initial begin
    longint now;
    longint rise;
    last_rise_ps = 0;
    forever begin
      now = now_ps();
      rise = next_rise(now);
      if (rise < now)
        rise = now;
      if (rise - now > 200000)
        trace_note($sformatf("cap_clk waits %0d ps (div %0d, aligned %b, last %0d, origin %0d)", rise - now, pll_div, aligned, last_rise_ps, source_origin_ps));
      #(real'(rise - now) / 1000.0);
      period_ps = rise - last_rise_ps;
      add_period(rise, last_rise_ps > 0 ? period_ps : 0);
      if (last_rise_ps > 0 && period_ps < FASTEST_PERIOD_PS && !overclock_allowed)
        fail($sformatf("cap_clk period %0d ps is above 82.5 MHz (pll_div %0d)", period_ps, pll_div));
      high_ps = last_rise_ps == 0 ? FASTEST_PERIOD_PS / 2 : period_ps / 2;
      last_rise_ps = rise;
      cap_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      cap_clk = 1'b0;
    end
  end

endmodule
