.. ===========================================================================
.. t29_whole_run.rst : S18 and T29, the reset repairs laid out
.. ===========================================================================

===========================================
S18 and T29: the reset repairs laid out
===========================================

Three reset faults of the top's RTL were mended (design review, rows R16
to R18): the bus registers now hold their valid bits low until the slices'
own reset has cleared the slices' outputs, a core reset reaches ``pready``
and ``pslverr`` only through ``pclk`` flops, and the register file's write
enable comes from the APB bridge's perform flop alone. A review of the
revised handshake added R19 to R23. The slice's RTL and flow are unchanged
since commit 0caea63, so S18 repeats S17's inputs. The top's flow also
changed:

* the detailed routing wrapper lists every net with wires above M7 after
  routing, strips those nets' wires and guides above M7 and routes them
  again (T28's ``net3305``);
* the ECO repairs the functional ``clk`` budgets on the flat reference as
  well as on the top's own (T28's flat timing miss at ``load_valid``);
* every hold repair of the top keeps the setup margin (section 2);
* the ECO stage allows six tries of detailed routing.

``mbist_mode`` is now judged by the crossing check as a synchronized
crossing, and ``test_mode`` alone is listed as static.

1 How the run was made
======================

The slice's stages, its views and the top's placement were built in the
run's clone, under its build folder, before the last commits:

==========================  ============  ===================================
Step                        Commit        Inputs against the final commit
==========================  ============  ===================================
``make slice-final``,       3462e0e       identical: the slice's stamps did
``make top-views``                        not change up to the final commit
``make top-place``          8001c44       identical: no later commit touched
                                          the top's RTL or place stages
``make signoff``            62eaf7b       first try, T29a (section 2)
``make signoff``            08bcf38       second try, T29b (section 3)
``make signoff``            22c089b       third try, T29c (section 4)
==========================  ============  ===================================

All at 12 threads. ``make signoff`` redoes a stage when its inputs'
content changes, so each try took the slice's stages and the top's
placement as built, and redid the top from its tree stage on. The slice's
sign-off ran again in each try. This is not a run from an empty build
folder: the slice and the top's placement come from the same clone at
earlier commits whose inputs to those stages equal the last try's.

2 T29a: the route stage's setup floor
=====================================

The first try stopped in the route stage after 859 s::

    Global route after repair
    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow        -25.0      -78.9       -0.9       -0.9
    fast        190.6        0.0      -38.9     -262.5
    Error: route.tcl, 60 Setup slack -25.0 ps at global route, below the floor of -25.0 ps

Global route read +31.1 ps of setup before repair. The worst path after
repair, read in a probe session on the stage's own steps, runs from
``load_data[1]`` to ``u_loader.record_slice[1]``; its data path holds three
hold cells that the global route's hold repair had added (``hold4299``
alone 158 ps at SS). The reason is the loader's clock. On global-route
parasitics the loader's registers read 99 ps after the input budgets'
reference (``u_spine1.slice_reset``) at FF and 49 ps before it at SS. Group
3's tree reaches them through ``clkbuf_1_0_0_u_bus_register3.clk``, one
buffer whose net spans 228 um of the spine on M4 with 13 loads, a delay
ruled by the wire, which scales little between corners, while the
reference's path is ruled by buffers. Hold at FF therefore asked for delay
that setup at SS did not have.

The fix keeps the setup margin in every hold repair of the top (commit
08bcf38), as the ECO already did: hold repair stops short on those
inputs, and the ECO repairs what remains on extracted parasitics. The
tree's structure there was not changed.

3 T29b: a net joined through M8 via pads
========================================

The second try, at 08bcf38, passed the floor (setup -15.4 ps, hold -0.9
ps at SS and -38.9 ps at FF after the global route's repair) and started
detailed routing with no guide above M7::

    Detailed routing between levels 2 and 7, 0 guides above M7

The router finished in 34 min 50 s with no violation, but its via summary
counted two vias up from M7 and no wire on M8::

    M7         2
    Total wire length on LAYER M8 = 0 um.

Both are on ``net3538``: the router joined two of its M7 tracks through
the vias' M8 pads. The wrapper routed the net again with its wires
removed and no guide above M7, and the router made the same jog in 6 min
24 s, so the stage stopped::

    Nets above M7, routed again: net3538
    Error: route.tcl, 78 Nets still routed above M7: net3538

The router keeps layers above its top layer open for such jogs, so the
routing layers alone do not bind it, nor do the guides. The wrapper now
obstructs M8 and M9 within 5 um of the offending net's pins for its second
routing, then within 20 and 60 um if needed, and removes the obstructions
after each pass (commit 22c089b). A net still above M7 stops the stage.
T28's ``net3305`` with five M8 segments is likely the same behaviour; it
was not read again.

4 The crossing check on mbist_mode
==================================

With ``mbist_mode`` under a synchroniser entry, ``signoff run --only
crossings`` on the top's placed database of this RTL (a scratch copy of
the configuration pointing at ``6_place.odb`` and the placed slice views,
outside the repository) read::

    PASS  crossings    15 of 15 items passed, 32 s
            note: listed with a reason, and not verified: static/test_mode

and its table gives, in func, ``mbist_mode`` into
``u_mbist_mode_sync.first_stage`` on ``clk`` under
``synchroniser/mbist_mode``. The new reset synchronizers of the APB bridge
(``u_core_reset_capture`` on ``pclk``, ``u_apb_reset_core_sync`` on
``clk``) are taken by the reset entry. The whole run's own crossing check
had not run when this was written.

5 T29c
======

The third try, at 22c089b, reached detailed routing with setup -15.3 ps
at SS and hold -39.0 ps at FF after the global route's repair. The router
again made the M7-M8-M7 jog on ``net3538`` (two vias up from M7, no M8
wire). Three more routings followed, with M8 and M9 obstructed within 5,
20 and 60 um of the net's pins, and each left the same two vias, so the
stage stopped::

    Nets above M7, routed again with the layers above obstructed within 60.0 um of their pins: net3538
    Error: route.tcl, 78 Nets still routed above M7: net3538

Each routing of the one net took 6 to 8 minutes. The router therefore
ignores both the routing layers and obstructions on the layers above its
top one for this jog; that it does not read obstructions there is
inferred from this run, not read in its source. The stage errors before
it writes its database, so the net's pins and the jog's place were not
read. The ECO, finish and sign-off of the top did not run.

6 What was not run or not traced
================================

* No sign-off of the top at this RTL; the crossing check's result above
  is from a placed database.
* Where ``net3538`` lies and why the router jogs through M8 there.
* The loader's clock skew between corners on group 3's tree was not
  repaired.
* T28's ``net3305`` was not read again.
