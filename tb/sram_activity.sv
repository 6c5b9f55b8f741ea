// ===========================================================================
// sram_activity.sv : pin activity of the SRAM macro models
// ===========================================================================

package sram_activity;

  localparam int MACROS_MAX = 32;

  // Longest run of clock edges that may find a macro disabled
  localparam int IDLE_EDGES_MAX = 3;

  // Registry
  int    macros = 0;
  string path [MACROS_MAX];

  // Checks are off until the bench has seen a reset act.
  bit    armed      = 0;
  int    violations = 0;

  // Counters
  longint enabled  [MACROS_MAX];
  longint reads    [MACROS_MAX];
  longint writes   [MACROS_MAX];
  longint idle     [MACROS_MAX];
  int     idle_run [MACROS_MAX];
  int     idle_peak[MACROS_MAX];

  function automatic int enroll(string name);
    if (macros >= MACROS_MAX) return -1;
    path[macros]      = name;
    enabled[macros]   = 0;
    reads[macros]     = 0;
    writes[macros]    = 0;
    idle[macros]      = 0;
    idle_run[macros]  = 0;
    idle_peak[macros] = 0;
    macros++;
    return macros - 1;
  endfunction

  // Index of the one macro whose path contains part, else -1
  function automatic int find(string part);
    int found = -1;
    for (int m = 0; m < macros; m++) begin
      for (int i = 0; i + part.len() <= path[m].len(); i++) begin
        if (path[m].substr(i, i + part.len() - 1) == part) begin
          if (found >= 0) return -1;
          found = m;
          break;
        end
      end
    end
    return found;
  endfunction

  // Every count back to zero, runs included
  function automatic void clear();
    for (int m = 0; m < macros; m++) begin
      enabled[m]   = 0;
      reads[m]     = 0;
      writes[m]    = 0;
      idle[m]      = 0;
      idle_run[m]  = 0;
      idle_peak[m] = 0;
    end
  endfunction

  // A reset may cut a request between its two edges, so runs restart.
  function automatic void restart_runs();
    for (int m = 0; m < macros; m++) idle_run[m] = 0;
  endfunction

  function automatic void arm();
    clear();
    violations = 0;
    armed      = 1;
  endfunction

  // One rising clock edge, pins after the BIST multiplexer
  function automatic void count(int index, bit men, bit wen, bit ren);
    if (index < 0) return;
    if (men) begin
      enabled[index]++;
      if (ren) reads[index]++;
      if (wen) writes[index]++;
      idle_run[index] = 0;
    end else begin
      idle[index]++;
      idle_run[index]++;
      if (idle_run[index] > idle_peak[index]) idle_peak[index] = idle_run[index];
    end
  endfunction

  function automatic int largest_idle_run();
    int largest = 0;
    for (int m = 0; m < macros; m++) if (idle_peak[m] > largest) largest = idle_peak[m];
    return largest;
  endfunction

endpackage
