// Entries carry consecutive number numbers from the producer. An entry may
// be lost only if a crossing clear came after its push, and such an entry must
// never be popped later.
class order_board;

  string name;
  int pushed;
  int popped;
  int last_popped;
  int condemn_mark;
  int errors;

  function new(string board_name);
    name = board_name;
    last_popped = -1;
  endfunction

  function void fail(string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR %s: %s at %0t ps", name, message, $realtime);
  endfunction

  function void push(int number);
    if (number != pushed)
      fail($sformatf("push of %0d out of number, expected %0d", number, pushed));
    pushed = pushed + 1;
  endfunction

  function void condemn();
    condemn_mark = pushed;
  endfunction

  function void pop(int number, bit intact);
    popped = popped + 1;
    if (!intact)
      fail($sformatf("entry %0d popped with wrong contents", number));
    if (number <= last_popped)
      fail($sformatf("entry %0d popped after %0d (duplicate or out of order)", number, last_popped));
    else if (number >= pushed)
      fail($sformatf("entry %0d popped but never pushed", number));
    else if (number < condemn_mark)
      fail($sformatf("stale entry %0d popped after a clear", number));
    else if (number - 1 > last_popped && number - 1 >= condemn_mark)
      fail($sformatf("entries %0d to %0d lost without a clear", last_popped + 1, number - 1));
    if (number > last_popped)
      last_popped = number;
  endfunction

  function void check_drained();
    if (pushed - 1 > last_popped && pushed - 1 >= condemn_mark)
      fail($sformatf("entries %0d to %0d never popped", last_popped + 1, pushed - 1));
  endfunction

endclass
