// Cases replayed from tests/cases by the cases runs

localparam int CASE_BEATS_MAX = 8192;
localparam int CASE_WORDS_MAX = 16384;

string case_names [$];

// Cases sent one list at a time to an idle unit, with the latency of every link word checked
string timed_case_names [$];
string only_case;

initial begin
  case_names = '{"conflicts", "cursor_wrap", "dense", "empty_lists", "mixed_formats", "sparse", "window_edges",
                 "long_runs", "latency"};
  timed_case_names = '{"latency"};

  // Cases with no latency check, for the slice at a decode window of 32
  if ($test$plusargs("untimed_cases"))
    timed_case_names = '{};

  // One timed case alone, for make bench-latency-bad
  if ($value$plusargs("timed_case=%s", only_case)) begin
    case_names = '{only_case};
    timed_case_names = '{only_case};
  end
end

function automatic bit case_is_timed(string name);
  foreach (timed_case_names[i])
    if (timed_case_names[i] == name)
      return 1;
  return 0;
endfunction
