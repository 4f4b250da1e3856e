// ============================================================================
// cnoc_xcheck_pkg.sv : unknown-value bookkeeping for the reset benches
// ============================================================================

package cnoc_xcheck_pkg;

  typedef struct {
    string       kind;
    int unsigned checked;
    int unsigned unknown;
    int          first;
  } record_t;

  record_t records [string];
  string   names   [$];

  // Narrower values are extended with zeros, which are never unknown
  function automatic void check(string name, string kind, logic [127:0] value, int cycle);
    if (!records.exists(name)) begin
      records[name] = '{kind: kind, checked: 0, unknown: 0, first: -1};
      names.push_back(name);
    end
    records[name].checked++;
    if ($isunknown(value)) begin
      records[name].unknown++;
      if (records[name].first < 0) begin
        records[name].first = cycle;
      end
    end
  endfunction

  function automatic string pad(string text, int unsigned width);
    string padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  // Prints every output with an unknown cycle and returns their number
  function automatic int unsigned report(string level);
    int unsigned failed  = 0;
    int unsigned control = 0;
    int unsigned checks  = 0;
    $display("%s %s %8s %8s %6s", pad("output", 24), pad("kind", 8), "checked", "unknown", "first");
    foreach (names[i]) begin
      record_t entry = records[names[i]];
      checks += entry.checked;
      if (entry.unknown != 0) begin
        failed++;
        if (entry.kind == "control") begin
          control++;
        end
        $display("%s %s %8d %8d %6d", pad(names[i], 24), pad(entry.kind, 8), entry.checked, entry.unknown,
                 entry.first);
      end
    end
    $display("%s: %0d outputs, %0d checks, %0d control and %0d data outputs with unknown cycles", level,
             names.size(), checks, control, failed - control);
    return failed;
  endfunction

endpackage
