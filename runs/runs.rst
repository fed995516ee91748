.. ==========================================================================
.. runs.rst : table of layout runs of namaka_sds
.. ==========================================================================

===================
Namaka-SDS Runs
===================

Each row is one run of the flow on the full design. Slack figures are at the
slow corner in mode ``func`` unless the record says otherwise, hold at the
worse of slow and fast. A dash means the stage was not reached. The record
of each run that decided something is in its own file in this folder.

=====  ========  ==================  ===========  =========  ========  ==========  =========  ============  ===========================
run    commit    stage reached       WNS (ns)     TNS (ns)   hold (ns) overflow    DRC        area (um2)    record
=====  ========  ==================  ===========  =========  ========  ==========  =========  ============  ===========================
r01    e129b8c   global placement    +0.051       0          \-        \-          \-         749,606       r01_trial_placement.rst
=====  ========  ==================  ===========  =========  ========  ==========  =========  ============  ===========================

The area is the standard-cell area of the synthesized netlist, before scan
insertion. The SRAMs add 1,200,819 um2.
