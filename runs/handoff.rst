Hand-off views
==============

The delivered ``npa_func.sdc`` and ``npa_shift.sdc`` were the project's constraints
with the shared file pasted in. They still sourced the sign-off installation's Tcl
file for ``at_mean_arrival``, so they did not load where that is absent. They are
now written from the final layout after the tree (``write_sdc``), with each port
delay taken against the register clock pin that lies nearest the mean clock arrival
at both corners (``-reference_pin``). A header gives the mode's case analysis and
exceptions with their reasons.

``make check-sdc`` reads each delivered SDC in a fresh timing session with only the
delivered netlist and SPEF and the kit's Liberty, and times every path that sign-off
reported from or to a port, in both modes at SS, TT and FF. It fails on a name that
matches nothing, on an error, and on any slack more than 3 ps from sign-off's.

First attempt and its causes
----------------------------

With the router's own SPEF the check failed on 130 paths of 495 in functional mode at
SS, by up to 12.3 ps. Two causes showed in the path reports:

* The router's timer took an output delay against a ``-reference_pin`` at that pin's
  early arrival with the derate, and gave the common path back, which left the tap
  outputs 10 ps below sign-off's timer. The check runs in OpenSTA, as an integrator's
  timer would.
* The router's extraction gave the APB nets 1 to 5% more capacitance than sign-off's
  extraction of the same DEF, and it reads no via resistance from the database:
  ``apb_paddr[9]`` to ``apb_prdata[19]`` had 5425.3 ps of slack against sign-off's
  5434.1. The hand-off SPEF is now extracted from the DEF in OpenROAD with the kit's
  via resistances, as sign-off extracts, and the timing models are written with it.

Result on the layout of run r9:

=====  ======  ===========  ==========  =====================  ====================
mode   corner  port paths   largest     least setup slack      least hold slack
                            difference
=====  ======  ===========  ==========  =====================  ====================
func   SS      495          1.1 ps      428.0 ps tap_data[4]   30.2 ps scan_in[7]
func   TT      492          0.7 ps      479.0 ps tap_data[4]   23.1 ps apb_pwdata[18]
func   FF      492          0.6 ps      507.9 ps tap_data[4]   15.0 ps apb_pwdata[18]
shift  SS      746          1.1 ps      4402.8 ps presetn      30.2 ps scan_in[7]
shift  TT      743          0.7 ps      4582.3 ps presetn      23.1 ps apb_pwdata[18]
shift  FF      743          0.6 ps      4680.7 ps presetn      15.0 ps apb_pwdata[18]
=====  ======  ===========  ==========  =====================  ====================

Seen failing: a copy of ``npa_func.sdc`` with the reference pin renamed
(``merge_word[600]``) stops at the first port delay with "pin not found", and the
router's SPEF in place of the delivered one fails 130 paths as above.

The check takes about seven minutes, most of it in one path search a port path.

Other views
-----------

* ``npa_scan_chains.txt`` is the chain report of the final layout: each chain's clock,
  ports and length, then its flops in shift order.
* The LEF's pin order along each edge is held to the port table of the interface
  document as well as to the floorplan. A copy of the interface with
  ``apb_pready`` and ``apb_pslverr`` swapped fails the check ("pin order along the
  north edge differs from the interface's port table").

Final netlist proof
-------------------

``make equiv-final`` proves the final netlist (hold buffers, chains reordered after
the tree) equal to the synthesized netlist, register by register, with ``scan_en``
held at 0 and the scan outputs left out, as the proof of the placed netlist does. On
the layout of run r9 it gave "EQUIVALENT" in 5 s (the checker accepted the
certificate of mode strict; the 24 macros are compared at their pins). ``make
signoff`` now runs it after the proof of the synthesized netlist against the RTL
(``make equiv``, 15 s, equivalent), so the delivered netlist has a formal chain from
the RTL in functional mode within one run. That first proof treats the x default arms
of three selects in the reference as any value, as the README says. Scan paths are
covered by the shift simulation, not by a proof.
