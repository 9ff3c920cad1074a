Release runs
============

Release run at commit d7343a0
-----------------------------

``make signoff`` ran in a fresh clone at d7343a0 with an empty ``build/`` and
eight threads, from 17:07 to 21:54 UTC on one machine, beside the
development runs. It ended with 14 steps passed and 4 failed::

    PASS  tile-final           76 min  build/signoff/steps/tile-final.log
    PASS  tile-abstract         7 min  build/signoff/steps/tile-abstract.log
    PASS  top-final           109 min  build/signoff/steps/top-final.log
    PASS  top-bumps             0 min  build/signoff/steps/top-bumps.log
    PASS  handoff-tile          0 min  build/signoff/steps/handoff-tile.log
    PASS  handoff-top           2 min  build/signoff/steps/handoff-top.log
    PASS  signoff-lsu_tile      6 min  build/signoff/steps/signoff-lsu_tile.log
    FAIL  signoff-lsu_top      37 min  build/signoff/steps/signoff-lsu_top.log
    PASS  scan-shift-sim        0 min  build/signoff/steps/scan-shift-sim.log
    PASS  scan-shift-sim-top   14 min  build/signoff/steps/scan-shift-sim-top.log
    PASS  reset-x-sim           3 min  build/signoff/steps/reset-x-sim.log
    PASS  powerdown-sim         6 min  build/signoff/steps/powerdown-sim.log
    PASS  upf-check             0 min  build/signoff/steps/upf-check.log
    PASS  handoff-extras        1 min  build/signoff/steps/handoff-extras.log
    FAIL  flat-timing          10 min  build/signoff/steps/flat-timing.log
    FAIL  clock-report          2 min  build/signoff/steps/clock-report.log
    PASS  scan-enable-timing    4 min  build/signoff/steps/scan-enable-timing.log
    FAIL  check-targets         0 min  build/signoff/steps/check-targets.log
    signoff: 14 passed, 4 failed, logs in build/signoff/steps

The tile rebuilt to the figures of its record (the sign-off's record check
passed 16 of 16 items). The top did not rebuild to run lsu_top_closure_c. Its
netlist, scan stitch, placement (+42.7 ps, 23,678 cells) and tree (+20.0 /
+9.9 ps) were the same, the synthesis netlist and the stitched database
byte for byte, but the routed ECO took another course::

                       lsu_top_closure_c         release run
    5_3_top_eco r0     -11.9 / +3.0              -8.3 / -0.4
                r1      +5.2 / -0.8              +8.0 / +6.7
                r2      -0.4 / +6.9              +3.1 / +6.4  margins met, kept
                r3      +6.1 / +7.2  kept
    6_top_final        27,998 cells              27,778 cells

So the global or detailed route is not repeatable at a fixed thread count
on this machine, or the load of the other runs changed it. This was not
traced.

The top's sign-off of the release failed hold at FF by 3.4 ps, from the
``tile_rst_n`` input into ``u_isolation_0.tile_reset_q``, in every mode. The
flow's own timing put hold at +6.4 ps. Setup was +19.1 ps at SS, and every
other check passed. Flat timing failed on the same path (-3.4 ps), and the
clock report put tiles 0 and 4 at -33.0 and -31.4 ps from the top's mean at
SS, against 30 ps. check-targets was not run because the top's sign-off
failed.

The same gap between the flow and sign-off shows in lsu_top_closure_c,
where the ``bank_rsp_data`` inputs hold by +0.9 ps in sign-off and +7.2 ps
in the flow. Input holds count from the register nearest the mean arrival.
Sign-off picks that register at each corner alone, and the flow, with SS
and FF in one session, may pick another one whose FF arrival differs. That
is the probable cause, not yet checked. The cure is to set the flow's input
budgets per corner from the FF session's own reference, or to give the
input holds a margin of the measured gap, and to make the ECO's hold repair
keep the setup target.

Release run at commit 69b41bb
-----------------------------

``make signoff`` ran in a fresh clone at 69b41bb with an empty ``build/``
and eight threads, from 22:35 to 02:35 UTC, beside the development runs,
with its steps side by side for the first time. It ended with 10 steps
passed and 8 failed::

    PASS  tile-final           70 min
    PASS  tile-abstract        10 min
    PASS  top-final           105 min
    PASS  top-bumps             0 min
    PASS  handoff-tile          0 min
    FAIL  handoff-top           0 min   make race on a stage stamp
    PASS  signoff-lsu_tile     10 min
    PASS  signoff-lsu_top      44 min
    PASS  scan-shift-sim        0 min
    FAIL  scan-shift-sim-top    0 min   not run: handoff-top failed
    FAIL  reset-x-sim           0 min   not run: handoff-top failed
    FAIL  powerdown-sim         0 min   not run: handoff-top failed
    FAIL  upf-check             0 min   not run: handoff-top failed
    FAIL  handoff-extras        0 min   not run: handoff-top failed
    PASS  flat-timing          16 min
    FAIL  clock-report          3 min   tiles 6 and 7 at -38.9 and -35.6 ps
    FAIL  scan-enable-timing    0 min   not run: handoff-top failed
    PASS  check-targets         0 min
    signoff: 10 passed, 8 failed, logs in build/signoff/steps

Both sign-off runs passed. The tile rebuilt to its record (16 of 16
figures). The top's sign-off ended SIGNOFF PASS with its record check
passing 21 of 21 against run lsu_top_closure_d: setup +25.4 ps at SS, hold
+5.2 ps at FF, port skew 22.9 ps at SS, clock slew 32.6 ps at TT, static
drop 1.38% (VSS), 1.35% (VDD_TILE), 0.73% (VDD). Flat timing passed every
mode and corner, with the top's hold at FF +5.2 ps both flat and in the
flow's own final timing: the budget reference now agrees between them.

Two faults of the commit made the failures:

- handoff-top ran make in ``build/lsu_top`` while flat-timing and the
  clock report did too, and lost a stage stamp that another make had
  removed (``rm: cannot remove 'build/lsu_top/1_synth.hash.new'``). Steps
  that run make now run one after another (commit 86ab22e).
- The global-route stage read the constraints after the route, so the
  router found no clock net and routed the trees as signals. The trunk
  to tiles 4 to 7 took M4 to M7 here and M2 and M3 in run
  lsu_top_closure_d, and tiles 6 and 7 came out 25 and 24 ps earlier than
  there. The constraints are read before the route again (commit
  49f995f).

The steps that handoff-top blocked were run afterwards in the same clone
on the same build, each by its own rule of the Makefile at 69b41bb, one
after another, into ``build/signoff/rerun``; this is not a ``make signoff``
run::

    PASS  handoff-top           3 min
    PASS  scan-shift-sim-top   16 min
    PASS  reset-x-sim           4 min
    PASS  powerdown-sim         6 min   1,047 tokens accepted after the rail returned
    PASS  upf-check             0 min
    PASS  scan-enable-timing    4 min   50,549 SE pins, worst 1,989.7 ps, slew 103.5 ps
    PASS  handoff-extras        1 min
    PASS  check-targets         0 min

With these, every step but the clock report passed on the build of that
commit. check-targets put the array at 239,502 cells (+6.9% on the
estimate), the top's SLVT at 11 cells, and the drop at 1.25 times peak
power, both levels together, at 2.15% (VDD_TILE), 2.21% (VSS) and 0.92%
(VDD) against 3%.

``signoff run signoff/lsu_tile.toml --release`` on the development tile
(run lsu_tile_restitch_b, the tile of record, which the release run
rebuilt to the same figures) ended SIGNOFF PASS (28 passed).
``signoff run signoff/lsu_top.toml --release`` on the top of the release
build at 69b41bb ended SIGNOFF PASS (30 passed, record 21 of 21).

Not done: a release run of a commit with both fixes. No tag was made; the
repository keeps none.
