// Checker of the ingress window's slot selects, bound into r2c_ingress for
// the select proof. Each lane's copy of the window pointer and the new and
// held slot selects formed from it have at most one bit set.

module r2c_select_check #(
  parameter int LANES = 32,
  parameter int SLOTS = 4
) (
  input logic [LANES-1:0][SLOTS-1:0] window_current,
  input logic [LANES-1:0][SLOTS-1:0] new_select,
  input logic [LANES-1:0][SLOTS-1:0] held_select
);

  // At most one bit set, without the system function that the reader lacks
  function automatic logic at_most_one(input logic [SLOTS-1:0] bits);
    return (bits & (bits - SLOTS'(1))) == '0;
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      assert (at_most_one(window_current[lane]));
      assert (at_most_one(new_select[lane]));
      assert (at_most_one(held_select[lane]));
    end
  end

endmodule

bind r2c_ingress r2c_select_check u_select_check (
  .window_current (window_current),
  .new_select     (new_select),
  .held_select    (held_select)
);
