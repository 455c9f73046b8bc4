Run 16: the grade's ring bounds and reset check at 1.000 ns
===========================================================

Since release 1.2 the grade's ring latency bounds and its four-state reset
check had run only at 1.176 ns, because the locked bench applies the bounds at
the rated period alone and the reset bench fixes its clock at 0.588 ns a half
period. Run 16 ran both at the grade's own 1.000 ns, on its RTL and its final
netlist, in the working build of commit 82323e1, one simulation at a time on a
machine shared with the derivative's sign-off.

Method
------

``grade/tb_1ghz.patch`` is applied to a copy of the grade's patched sources in
``build/crux_ebc_1ghz/own_period/src``, so the sources that the grade's
sign-off reads stay as release 1.2 has them. It moves the window in which the
bench holds a frame to the bounds from 1.164 to 1.188 ns to 0.990 to 1.010 ns,
sets the reset bench's clock to a 0.500 ns half period, and makes the bench
print how many frames it held to the bounds. ``make grade-own-period-bench``
runs every run of the probe build at 1.000 ns, then the ring, ring-reset and
core-reset runs on the grade's final netlist, and fails if a run did not log
``clk 1.000 ns`` or if the ring run held no frame to the bounds. ``make
grade-own-period-xcheck`` runs the reset check on the RTL and the netlist. The
grade's sign-off rule runs both after its flush.

Results
-------

::

  bench_probes: PASS
  build/crux_ebc_1ghz/own_period/probes/test_ring.log: 113 frames held to the bounds
  +test=ring at 1.000 ns: PASS
  +test=ring_reset at 1.000 ns: PASS
  +test=core_reset at 1.000 ns: PASS
  bench_netlist: PASS
  build/crux_ebc_1ghz/own_period/bench_netlist/test_ring.log: 113 frames held to the bounds
  XCHECK PASS
  reset_xcheck: PASS

Every frame that reached the core came back within the interface's bounds at
1.000 ns, on the RTL and on the final netlist, and no control output was
unknown after reset at 1.000 ns. The probe build's two runs that must fail
(the byte-out limit of one and the held-port case with its holds moved) still
failed. No bound failed, so no miss is listed.

The count is seen to fail: ``make grade-own-period-miss`` runs the patched
ring run at 1.176 ns, where the bounds do not apply, and requires the count
to fail::

  build/crux_ebc_1ghz/own_period/miss/test_ring.log: 0 frames held to the bounds
  grade-own-period-bench: FAIL, no frame of build/crux_ebc_1ghz/own_period/miss/test_ring.log was held to the latency bounds

The netlist runs were made on the grade's final netlist of this working build,
whose DEF is byte for byte release 1.2's (``make release-compare``).
