r22: the ECO's hold rounds within the setup allowance, and the slew stage's clock buffers
=========================================================================================

Run r22 lays out the RTL of 620611d again with the flow of 8c87362, which
mends the three causes that run r21 found on its top (runs/r21.rst):

* 30b8045, ECO: each hold round sees FF alone. Its setup allowance at SS
  (extra setup uncertainty on the clock pins of registers under 150 ps of
  SS slack) now applies before the round's slew repair as well as before
  its hold repair, and in a hold round a load whose pin has less than
  (150 - 10) / 2.5 = 56 ps of setup slack at FF within that allowance
  stays on its driver instead of going behind a split buffer. The slew
  stage's FF hold session takes the same allowance, from a record of SS
  slack that its SS session writes at its end.
* 30b8045, the allowance's hold uncertainty: uncertainty set on a pin
  replaces the clock's there for both checks, so with only ``-setup``
  given the allowance's registers were hold-repaired without the clock's
  10 ps of hold uncertainty. The clock's hold uncertainty, read from the
  mode's constraints, is now set on those pins as well.
* 8c87362, slew stage: a register far from its leaf buffer gets a clock
  buffer of its own halfway along the wire only over 65 ps of clock slew
  at SS (it was 55 ps). A port reaches nearly every register (scan_en
  reaches every scan flop's SE), and that buffer makes the register late
  against the mean of the registers at ports.

Both changes reach every level's ECO and slew stage, so every level is
laid out again. This run reused the build of run r21: stages before the
ECO have the same inputs and were not redone.

The top, trial on run r21's partitions
--------------------------------------

The top's ECO depends on the partitions' final views, which this run
lays out again, so the top's own layout waits for them. To judge the
mends early, the top's ECO and slew stage ran in a scratch copy of run
r21's top build, against copies of run r21's partition views (LEF,
Liberty at SS, TT and FF, netlists and SPEF), from the ECO's setup round,
which the change leaves as it was. The functional hold round ran in the
session before this one with the change of 30b8045; the shift round, the
slew stage and the final stage with the flow of 8c87362. Thread counts
were 6 for routing and 4 for timing, in place of the make file's 13, so
this is no layout that ``make`` gives.

The top's own timing (``timing_summary.txt`` of the scratch build):

================================ =========== ========== ==================================
step                             setup (ps)  hold (ps)  note
================================ =========== ========== ==================================
ECO, functional hold round, FF   --          +10.0      123 hold buffers, 245 nets again
ECO, slack step, SS              +14.6       +26.1      run r21: -13.1 ps here
ECO, shift round, FF             --          -2.5       145 hold buffers; 1 endpoint left
ECO, check, SS                   +14.2       +26.1
slew stage, SS                   +13.7       +23.1      12 nets routed again
slew stage, hold, FF             --          +8.5       13 hold buffers
final, SS / FF                   +15.8       +8.5       0 setup, 0 hold endpoints failing
================================ =========== ========== ==================================

* In both hold rounds, 24 loads of ``net1595`` (the net whose split
  buffers took run r21's output skid buffer to -13.1 ps) stay on their
  driver, with 7.3 to 29.9 ps of setup allowance at FF.
* The one endpoint that the shift round left (``s_axil_wdata[22]`` into
  ``u_axil_slave.access_wdata[22]``, -2.5 ps at FF) is the register that
  the slew stage then moves to a leaf 8.1 um away; the slew stage's hold
  session at FF repairs it.
* The slew stage's clock plan leaves ``u_capture_control.capture_level``
  on its leaf (56.6 ps at SS, 30.1 um from its buffer), where run r21 gave
  it a buffer of its own.
* Shift mode at FF on the final database (a session of its own, mode
  shift): hold +8.3 ps.
* Clock arrivals at SS over the top's 1,991 scan registers of both clocks
  (an own reading, not signoff's port-skew check, whose mean is taken per
  clock): mean 471.2 ps, the farthest 35.5 ps from it
  (``u_trigger.out_data[23]``, early); the latest are
  ``u_core_registers.depth_write`` and ``depth_data``, 30.5 ps late.

Flat timing (``flow/checks/flat_checks.sh`` on the trial top with run
r21's partitions; all six sessions pass):

============== ============ ========== ====================================
mode, corner   setup (ps)   hold (ps)  clock skew
============== ============ ========== ====================================
func, SS       +16.1        +26.1      clk 95.9 ps, clk_axi 14.6 ps
func, FF       +164.7       +4.2       clk 54.2 ps, clk_axi 13.2 ps
shift, SS      +954.8       +26.1      --
shift, FF      +975.1       +3.8       --
============== ============ ========== ====================================

The flat hold at FF is now set by ``u_extract/u_fifo.o_data[71]`` into
``u_output.skid_data[0][71]`` (+4.2 ps); run r21's miss on
``u_core_registers.depth_word[4].codes[12]`` (-0.3 ps) is gone.

Not run on the trial: ``signoff`` (the top's checks need the final
partitions), the own checks other than flat timing.

The partitions
--------------

``make -j 3 gds-slice gds-extract abstract-slice abstract-extract
route-top`` started at 09:50 in run r21's build, beside the trial.

* tbc_extract: its ECO and slew stage gave the figures of run r21 at every
  step (final +19.9 ps at SS, +10.0 ps at FF), and the slew stage's result
  is the same database as run r21's: the final stage's content stamp was
  unchanged, so its final layout is run r21's. ``signoff --release`` on it
  at 960f7ce (``build/signoff/tbc_extract``, 4 jobs): SIGNOFF PASS, 29
  checks passed, with run r21's figures (setup +19.9 ps at SS, hold
  +10.0 ps at FF; the check ``record`` passed 22 of 22 items).
* tbc_slice: its setup round repeats run r21's, with the same stop on a
  pin without access point (DRT-1231, ``u_depth_table.depth_codes[286]``
  SE) and a clean second session. The functional hold round's first session
  stopped the same way (``u_power.pair_square[38]`` SI), and its second
  ended clean: 151 hold buffers, 295
  nets routed again, +9.7 ps at FF; the slack step read +9.4 ps at SS.
  The shift round added 2 hold buffers (+9.9 ps at FF). The slew stage's
  SS session moved two leaf buffers and two registers and gave five
  clock pins a halfway buffer (all at 70 ps or more at SS); it left three
  clock pins between 57.0 and 61.7 ps without one, and read +20.9 ps at
  SS. The slew stage's hold session at FF repaired 2 endpoints (187 nets
  routed again, +9.8 ps at FF). The final stage reads +19.9 ps at SS and
  +9.8 ps at FF, 0 setup and 0 hold endpoints failing (run r21: +19.6 ps
  and +5.2 ps); GDS and abstracts were written at 15:35. Make ended with
  status 0.

Neither the slice nor the top of this flow has a ``signoff`` run yet.

