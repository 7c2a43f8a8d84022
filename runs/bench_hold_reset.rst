==========================================================
Bench checks of the completing-beat hold and a late reset
==========================================================

No flow run. The bench (``tb/sao_engine_tb.sv``) gained two checks at
``6bfc151``, with no RTL change, and the sign-off configuration two faults
that must fail it. Specification section 5.4 and the Interface
Specification, section 11, give the rule; design review rows 50 and 51
give the faults.

- Run ``core_reset`` drives ``rst_n`` low in each cycle from a header-only
  CTU's end to the presentation of its decision (29 cycles), one trial a
  cycle from a fresh engine, and fails on any beat presented after the
  reset.
- Every run holds each CTU completed by its 768th sample beat under a good
  header to max(t_end + 336, t_prev + 1). Run ``stall_recovery`` ends with
  case ``hold`` (a CTU cut after 588 sample beats, then 24 CTUs back to
  back), which reaches the hold and fails if no completing beat waits.

``make sim`` at ``6bfc151`` (13 of 13 pass), summaries::

    SUMMARY core_reset: reset after 2 decisions, ERROR during reset, after_reset 3 CTUs,
      13-cycle handshake sweep, reset in each of the 29 cycles from a dropped CTU's end to
      its decision; 0 errors, 0 mismatching beats, 143 register accesses, 19561 cycles
    SUMMARY stall_recovery: 12 CTUs through a full stall and an sf stall, worst latency
      slack 0, latency 234, 25 header_chain streams with one link stalled, hold 26 CTUs with
      11 completing beats held, latency 336 of 336; 0 errors, ...
    SUMMARY workload: 12 CTUs back to back, decision period 774, header period 770,
      latency 260 cycles, 0 completing beats held; 0 errors, ...

``make sustained`` at ``6bfc151``::

    SUMMARY workload: 134 CTUs back to back, decision period 774, header period 774,
      latency 336 cycles, 103 completing beats held; 0 errors, 0 mismatching beats, ...

``signoff run signoff/sao_engine.toml --only faults`` on a clean clone of
``25c0067`` (702 s), the first failing run of each fault::

    drop_left_cut     test=framing: BENCH FAIL, ERROR ec beat 13 mismatch
    drop_up_cut       test=framing: BENCH FAIL, ERROR ec beat 17 mismatch
    drop_valid_reset  test=core_reset: %Error: sao_output.sv:147: Assertion failed in
                      sao_engine_tb.dut.u_output.g_link[0]
    early_hold_group  test=stall_recovery: BENCH FAIL, ERROR ec beat 15 presented at cycle
                      175586, 339 cycles after its CTU's 768th sample beat at 175247;
                      bound 175583 (336 cycles)
    invert_left_cut   test=workload: BENCH FAIL, ERROR ec beat 1 mismatch
    invert_up_cut     test=workload: BENCH FAIL, ERROR ec beat 4 mismatch
    PASS  faults       6 of 6 items passed, 702 s

The fault ``drop_valid_reset`` stops the run at an assertion of the RTL's
output queue. The sign-off's drawn mutants are simulated without
assertions, so the bench was also built on a copy with the fault
and every assertion of ``rtl/`` disabled: ``core_reset`` then fails at the
ports::

    ERROR  ec beat 0 presented before its CTU completed (header taken at cycle -1, 0 of 768 beats taken)
    ERROR  drop reset trial 6: a beat was presented after a core reset driven 6 cycles before
           the dropped CTU's decision

On a copy with ``early_hold_group``, ``stall_recovery``
reports CTUs 15 to 25 of case ``hold`` at 339 to 379 cycles and no
completing beat held; the other eleven runs pass.

What was not run: the sign-off's mutants, coverage and gate simulations
on these benches outside the landing checks, and any flow stage (the RTL
is unchanged).

The landing checks passed 13 of 13 on ``25c0067`` (clean clone, empty
HOME) in 21 min 17 s; in them the sign-off's bench passed 16 of 16 items,
mutants 2 of 2 (one control survivor, ``strip_pending`` in
``rtl/sao_window.sv``, as before) and coverage 3 of 3.
