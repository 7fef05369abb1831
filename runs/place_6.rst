Placement at six layers: flat against hierarchical synthesis
============================================================

The first placement of the full RTL at six layers (commit 87194ce) used flat synthesis
and missed the clock at global placement by 0.55 ns (TNS -10.3 ns). Every worst path
started at one register, ``search_select_q``, which drives the row select of every
layer's cone engine. Flat synthesis had merged the six layers' equal copies of that
register into one, so a single flop drove all six channels across the die.

With ``SYNTH_HIERARCHICAL = 1`` each layer keeps its own copy, and the same RTL placed
with no negative slack (worst path +0.460 ns).

=========================  ===========  ===========
run                        WNS (ns)     TNS (ns)
=========================  ===========  ===========
place-flat-6 (flat)        -0.55        -10.3
place-6 (hierarchical)     0 (+0.460)   0
=========================  ===========  ===========

The flat run was stopped at global placement, and its area was not kept.
