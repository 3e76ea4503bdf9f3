Release 1.4
===========

Release 1.4 is release 1.3.1 with one change of RTL in the register
crossing, the spare flops' resets voted by source, and a timed reset test.
The partition's RTL, flow and floorplan are release 1.3.1's, and both
floorplans are unchanged.

The reset-domain crossing
-------------------------

The register port's acknowledge synchronizer (``u_reg_port.u_ack_sync``)
was cleared by ``rst_n && clk_rst_n``. ``clk_rst_n`` asserts as soon as
``rst_n`` falls, so the synchronizer's output could fall anywhere in a
``reg_clk`` period, and through ``raise`` and ``arrive`` it reached four
``reg_clk`` endpoints that ``rst_n`` does not reset: the D inputs of
``request`` and ``reg_ack`` and the enables of the read-data and
holding-register clock gates. A ``rst_n`` inside the window of the edge at
which the acknowledge arrives could leave ``reg_ack`` high with the request
still up, so the acknowledged write was performed again after the reset.
One inside the window after a re-raised request could start the previous
transfer's address and data. The RTL bench resolves both races the same way
every time, and the top's sign-off configuration accepted the path with a
reset crossing entry that named no destination.

Commit 2e82936 clears the synchronizer with the ``reg_clk`` reset alone, so
a ``clk`` reset reaches the ``reg_clk`` side only as the falling
acknowledge at the synchronizer's first stage. An acknowledge that the
first stage took just before the reset then still drops its request two
``reg_clk`` edges later, up to 80 ns after ``rst_n`` asserts, while a
4-cycle ``rst_n`` lets the bridge sample the request again 70 ns after the
assertion. The bridge therefore starts no transfer in the first seven
cycles after its reset is released (``settle``), which puts its first
sample that can start a transfer 120 ns after the assertion. The reset
crossing entry from ``u_clk_reset.u_sync.stage2`` was removed, since no
such crossing is left. No other register of one domain is cleared by the
other domain's reset: the request, which ``reg_rst_n`` clears, reaches only
the bridge's request synchronizer, the clk side's acknowledge reaches only
the port's acknowledge synchronizer, and the holding registers and the
bridge's read data have no reset. The partitions and the rest of the top
are in the ``clk`` domain alone. A reading of the mended reset rules against the
requirements and the plan (findings RP-2 to RP-4 in the design review)
made the rules give the acknowledge's bound in ``reg_clk`` edges, state
that both clocks run through a reset, and say what the bridge does with an
abandoned transfer (commit 8b5e847).

The timed reset test (``make reg-crossing``, commit ef06cae) simulates the
crossing's units as IHP cells with a setup and hold window at every flop
and clock gate, and steps ``rst_n`` through the windows of every
``reg_clk`` edge of two transfers. On the port before the mend 8 of its
152 trials failed, for example::

    FAIL arrive edge 5 offset -0.060: request x reg_ack x at 784.700 ns; no reg_ack within 600 reg_clk cycles for 002; ...
    FAIL stale edge 1 offset -0.120: request x reg_ack 0 at 864.700 ns

and on the bridge without its hold-off 6 failed, each with an acknowledged
write performed again::

    FAIL arrive edge 3 offset -0.060: SEG_LEN reads 4660, expected 256

On the mended RTL all 152 passed (18 s).

The release build
-----------------

The build was made in a clean clone with an empty build folder, in
phases, so that both levels' figures could be recorded before their
sign-off:

- The partition was built at commit ce56b2e (``make route-band
  abstract-band``, eight threads, 49 min 35 s). Its synthesized netlist at
  commit 2e82936 is byte for byte the one of ce56b2e, because the partition
  holds none of the changed modules, so the changed RTL files were given
  their old dates in the clone after the pull and the partition was not
  built again.
- The top was built at commit 2e82936 (``make route-top``, eight threads,
  54 min 14 s).
- The top was signed off with ``--record`` at commit 8b5e847, whose
  changes are documents only (ten threads, 10 min 28 s)::

      SIGNOFF PASS irc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

  The partition's sign-off with ``--record`` on its build (four threads,
  15 min 51 s) gave release 1.3.1's figures to the last digit, so its row
  of the record is unchanged::

      SIGNOFF PASS irc_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- The release bars, the top's DRC with the kit's extra rules and the own
  checks ran on that build at commit ef06cae, which adds the timed test
  and the top's record (below).

``make signoff`` was not run as one command on this build. Its steps were
run one at a time in the same order, with the two sign-offs above standing
for its first three steps.

Results
-------

The release bars (``make release-verdicts``, four threads each, 16 min
45 s) passed on both levels::

    irc_band release: SIGNOFF PASS irc_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    irc_top release: SIGNOFF PASS irc_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's worst paths::

    setup/func/slow_1p08V_125C pass 2.3294 ns (at least 0), u_reg_bridge.negate[3]$_DFFE_PN0P_/Q to u_error_former3/w0_q[16]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C 0.090174 ns (at least 0), u_reg_bridge.capture_wdata[29]$_DFF_P_/Q to u_reg_bridge.cfg_wdata[29]$_DFF_PN0_/D

Sign-off's crossing check found no unlisted crossing without the removed
entry::

    crossings unlisted/func pass 0 crossings with no [[crossing]] entry

The top's DRC with the kit's extra rules (``make drc-extra-top``, four
threads) passed in 42 min 53 s. Of the 26 own-check steps of ``make
signoff``, 25 passed, and the top's utilization (0.486, pending) failed.
Seven of the steps (scan shift, flat timing and the routed four-state
checks) failed at first because they read the partition's sign-off folder
(``build/signoff/irc_band``), which the recording run had been given
another name; with that folder linked to the recording run's output they
passed. The spare check, which release 1.3.1 failed on one flop's reset,
passed all 343 and 432 items::

    PASS g36/reset: spare_g36_flop_0 from u_chn_pin2.rst_n from u_release2/_7_/Y (5 of the 8 nearest clk flops, the last at 22.0 um); ...

The hand-off views gave sign-off's slack to the picosecond (46 and 48
items), the flat run +0.261 ns setup and +0.129 ns hold at the slow corner
and +0.081 ns hold at the fast one, and the stream comparison 97,600
samples with 0 mismatches.

The stricter antenna reading of the top's GDS (``make strict-antenna-top``,
three threads, 16 min 11 s), a probe, flagged four gate shapes of two
flops, where release 1.3.1's top had none::

    irc_top 1003.37,167.04                   Ant.b_Metal4     ratio   333.66  largest m4_ratio    247.55
    irc_top 2018.35,155.57                   Ant.b_Metal4     ratio   247.76  largest m3_ratio    138.21

They are ``u_error_former0/u_own.data_out[27]`` and
``u_error_former1/u_own.data_out[30]``. Their D inputs are the partition
outputs ``u_band0/out_data[27]`` and ``u_band1/out_data[30]``, each net
with the flow's diode beside both of its gates (``driven_diode_76``,
``_77``, ``_226`` and ``_227``). Sign-off's antenna check passed both, and
why the reading counts no diode at these gates was not found in this
release.

Before and after
----------------

=============================== ================ ================
figure                          release 1.3.1    release 1.4
=============================== ================ ================
partition setup, hold (ns)      +0.098, +0.081   +0.098, +0.081
top setup (ns)                  +2.264           +2.329
top hold (ns)                   +0.0818          +0.0902
top power (mW)                  95.64            95.31
top wire length (um)            2,223,679        2,225,720
top IR drop                     0.081%           0.082%
top placed cells                31,134           31,028
top cell area (um2)             544,270          542,823
top utilization                 0.488            0.486
top spare items                 431 of 432       432 of 432
timed reset trials              not run          152 of 152
=============================== ================ ================

.. image:: irc_top_final_1.4.png

The routed top of run release-14-top with its 53 spare groups in red
(``flow/scripts/picture.tcl`` with ``PICTURE_STAGE=6_final`` and
``PICTURE_MARK=spare_*``, then ``flow/scripts/picture.py``).

Not run
-------

- ``make signoff`` as one command on the release.
- The default mutant draw on the RTL alone; sign-off's own draw on the
  release (29 of 30, 18 of 20) stands for it, with release 1.3.1's three
  survivors.
- A timed simulation of the top's own netlist in CI or ``make signoff``:
  the timed reset test covers the crossing's units, synthesized alone,
  with no delay in the combinational cells and one phase between the
  clocks.

A probe on the top's synthesized netlist with an SDF written by OpenSTA at
the typical corner, the partitions' synthesized netlists, and setup and
recovery windows from the kit's Liberty (run reset-window-probe, whose
scripts were not kept) stepped ``rst_n`` in 50 ps and 100 ps steps through
the same edges, each trial with the synchronizers' first stages settling
to 0 and to 1. On the mended RTL no write was performed twice and every
read-back was right, and ``reg_ack`` rose as late as the third ``reg_clk``
edge after the assertion (86.6 ns), which the reset rules allow since
commit 8b5e847; the acknowledge is cleared about 7 ns after ``rst_n``
falls, behind the synchronizer, a release stage and the control reset
net. On the old structure ``request`` and ``reg_ack`` went unknown at the
arrive edge for resets 1.05 to 1.3 ns before it. The probe also found that
OpenSTA writes every flop's reset-to-output delay as 0 unless
``sta_preset_clear_arcs_enabled`` is set, which ``scripts/workload_sdf.tcl``
does not set, so the workload's delayed run gives asynchronous resets no
delay.
