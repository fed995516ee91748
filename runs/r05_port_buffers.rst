.. ==========================================================================
.. r05_port_buffers.rst : port buffers and load margin on the routed design
.. ==========================================================================

======================================
Run r05: port buffers and load margin
======================================

1. What ran
===========

Two fixes for the electrical misses of r04 were tried in a copy of the
project: a ``sg13g2_buf_1`` at every port that had none (the four forwarded
clocks and ``g3_resp[2]``, 13 in all) and a margin of 20% on every load
limit. Each try ran the flow to hand-off views, then ``signoff run --only
electrical,slack,clocks`` and the project's clock scripts.

2. Results
==========

The following table gives each try. Slack and the load limits are
sign-off's, the clock targets the project's scripts'.

=========================================  =============  ==============  ===========================
try                                        port buffers   load limits     clock targets (slow)
=========================================  =============  ==============  ===========================
r04 as signed off                          4 ports bare   4 pins over     met but forwarded
buffers before the trees, margin in all    all buffered   met             core insertion 2.90 ns,
stages                                                                    crossing 0.98 ns
buffers before the trees, margin in the    all buffered   (not run)       core insertion 3.00 ns,
routed repair only                                                        crossing 1.04 ns
buffers after the trees, margin in the     all buffered   8 pins over,    met but forwarded
routed repair only                                        hold -6 ps
=========================================  =============  ==============  ===========================

Any change before the trees moved the placement or the trees' inputs, and
the tree builder answered with core trees 0.4 to 0.5 ns later. Buffers
added after the trees kept the trees, but a margin applied only in the
routed repair was priced on global-route estimates, and extraction read
eight loads over the limit again (``load_slew18189/X``, 357.8 fF).

3. Decision
===========

Neither try was taken, and the flow stays as signed off in r04. The port
buffers belong after the trees, and the load margin needs a repair round
priced on extracted wires, which the next run should try.
