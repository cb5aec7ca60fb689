Fill-order ECO (release 1.2)
============================

The change below is part of ``rtl/tag_cmd.sv``, and every grade is laid out from that RTL. This
folder, ``tools/eco.mk``, ``flow/eco_metal.tcl``, ``scripts/eco_points.py``,
``scripts/eco_netlist.py``, ``scripts/eco_slack.tcl``, ``scripts/eco_slack_table.py`` and
``signoff/europa_tag_fill_order.toml`` are outside the build and CI. They build release 1.2, the
ECO on release 1.1's layout, at commit ``29736ba`` (``make -j 6 signoff THREADS=8
SIGNOFF_JOBS=12``).

Why
---

The Europa-TAG interface, section Commands, says that the slice sends a fill or
a drain read only when no demand command that it generated earlier is still
waiting to be sent. Release 1.1 breaks this in one case. The DRAM-cache
channel chooses its next command from the registered count of the demand FIFO,
which does not yet hold a demand generated in the same cycle. With the FIFO
empty, the command register free and a fill ready, a hit at stage 5 that
generates demand D in that cycle lets the fill load into ``dc_cmd`` at the
next edge, while D enters the FIFO behind it. The fill is then accepted while
D still waits.

What changed
------------

``tag_cmd.patch`` changes ``rtl/tag_cmd.sv`` only. In a cycle in which the
demand FIFO is empty and either bank pushes a demand, the channel takes no
fill and no drain read, and its command register loads with the valid bit low.
The demand is sent from the FIFO at the next free edge, and the fill or drain
read follows it. The command data loaded in that cycle is what release 1.1
would have loaded, under a low valid bit. Hit latency and throughput are
unchanged.

In the layout, the change is four spare gates on release 1.1's final
database, and four instance pins are reconnected to the new gates. No cell is
added, moved or resized, and no port of the block changes. The gates are:

* ``hold``: NOR2 of the FIFO-not-empty and no-push nets, high in such a cycle;
* ``load``: NOR2 of the register-busy net and ``hold``, which takes the place
  of the register-free net at the two gates that make ``fill_taken[0]`` and
  ``fill_taken[1]``;
* ``load_bar``: INV of ``load``, in place of the register-busy net at the gate
  that makes ``drain_taken`` (its complement);
* ``request``: AO22 (one product) of the any-request net and no-push, in place
  of the any-request net at the gate that sets the command's valid bit.

``scripts/eco_points.py`` finds these nets and pins in the routed netlist by
the registers that they read (``fifo_count``, ``stage5_valid`` and the demand
bit of ``stage5_result``, ``dc_cmd_valid``, ``fill_valid``, ``drain_valid``,
``drain_urgent``, ``fill_turn``) and the functions of the nets that these
drive, not by the names that synthesis gave the gates. It then compares the
rewired netlist with the patched RTL synthesized at every register, macro
input and output on random patterns, and stops on any difference.
``flow/eco_metal.tcl`` takes the nearest free spare of each kind, wires it,
routes the changed nets again and fails if a cell was added, moved or resized,
or on any router, antenna or wiring fault.

How it is built
---------------

``make fill-order-final`` builds release 1.1 to its final layout from this
checkout if needed, applies the patch to a copy of the RTL under
``build/fill_order/rtl`` (``make eco-rtl``), synthesizes that copy anew
(``build/fill_order/resynth``), writes release 1.1's synthesized netlist with
the same four gates as sign-off's equivalence reference
(``build/fill_order/synth``, compared with the new synthesis first), runs the
ECO stage into ``build/fill_order/final``
(DEF, netlist, SPEF, GDS, ``eco.rpt`` and ``spares_used.txt``), and times the
layout before and after in every mode at both corners (``slack.rst``).
``make signoff`` then signs off ``signoff/europa_tag_fill_order.toml`` on that
layout; ``make signoff-1.1`` signs off release 1.1 itself.
