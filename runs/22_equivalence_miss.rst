Run 22: the equivalence proof seen to fail on the base's netlist
================================================================

``make metal-eco-equivalence-miss`` runs the proof of the metal-only ECO against
the patched RTL on the derivative's own final netlist, which lacks ``STATUS.idle``
and the metal revision, and passes only if the proof ends as not equivalent
(exit 1). In run 18 it ended undecided (exit 2) after about 20 minutes, with no
relation found between the registers, and two trials there, with the resets
named and with the registers paired, ended the same way. The target failed and
was a listed miss. Run 22 found the cause and mended the target. It ran in the
working build on cores 0 to 3 at four threads, beside run 21's sign-off runs,
with the job writer of commit 4339f45 and the miss target of this record's
commit.

Cause
-----

The checker's own count of the registers that a reset sets (``tools/README.rst``),
taken on the miss's job with ``rst_n`` and ``ring_rst_n`` at 0, gave 0 registers set in the
patched RTL (reset held for 8 and for 64 ticks) and in the netlist (16 ticks). With
``test_mode`` held at 0 as well it gave 7,010 registers set in the patched RTL
(8 ticks, all six clocks listed) and 7,074 in the netlist (64 ticks, ``clk`` and
``ring_clk`` listed). ``test_mode`` selects each scan group's clock between
``clk`` and the group's scan clock (specification, Clocks and resets), so while it is free no
register has a known clock and no reset reaches one. The trials of run 18 named
the resets but left ``test_mode`` free.

Mend
----

The job writer gained two options, ``--reset NAME=VALUE`` and
``--reset-cycles N`` (commit 4339f45, ``tools/``); a job written without them is
byte for byte what it was (the miss's job of run 18 written again and compared).
The miss target now holds ``scan_en`` and ``test_mode`` at 0 and names both
resets, held for the first 8 ticks. The proof of the ECO's own netlist, ``make
metal-eco-equivalence``, keeps its job as it was: no reset and ``test_mode``
free, which claims more.

Results
-------

::

  make metal-eco-equivalence-miss    01:26:45 to 01:31:24 UTC, exit 0
  metal-eco-equivalence-miss: PASS, the base's netlist is not equivalent (exit 1)

The checker's report puts the difference at ``ring_out_data[0]``, 43 frames from
the start. ``ring_out_data[0]`` carries bit 0 of a read's data in a frame's last beat
(interface, Register ring), and the metal revision byte of ``ID`` is 0x01 in the base
and 0x02 after the ECO, so bits 0 and 1 of an ``ID`` read differ. The search took 275 s and 2.4 GB.

As a control, the same job (the same reference, options and resets) on the ECO's
logic-stage netlist ended equal (exit 0) in 42 s, so the difference comes from
the base's netlist and not from the reset or the held inputs. The checker's
verdict lines are among the log excerpts in ``tools/README.rst``.

The miss target is not part of ``make signoff`` or CI; it was run once, here.
