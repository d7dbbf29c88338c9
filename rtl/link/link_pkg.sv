package link_pkg;

  // what the shared tracker engine sees of one link
  typedef struct packed {
    logic [6:0] tap;
    logic       mover_idle;
    logic       window_busy;
    logic       verdict_ready;
    logic       window_bad;
    logic       window_probe;
    logic       window_wrap;
    logic       score_full;
    logic [2:0] chars;
    logic       error;
    logic       comma;
  } window_view_t;

  // what it sends back
  typedef struct packed {
    logic       take_verdict;
    logic       set_probe;
    logic       probe_up;
    logic       set_wrap;
    logic       load;
    logic       move;
    logic       up;
    logic [6:0] count;
    logic       lock;
    logic       lose;
  } command_t;

endpackage
