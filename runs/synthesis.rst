First synthesis
===============

The whole RTL (``ORDER`` = 3, all 24 macros) was synthesized at 1.25 ns with the SS
Liberty of the LVT and SLVT cells (commit 5117a5c). It gave 33,659 cells and 8,750
registers, against the plan's estimate of about 50,000 cells and 10,200 flops, so
``ORDER`` stays 3.

======================================  ==========  ======  =====================
unit                                    plan cells  cells   note
======================================  ==========  ======  =====================
input selector and core control         2,500       1,293   ``u_selector``, ``u_ctrl``
context store, merge, history, RD word  13,500      12,946  plus 24 macros
lattice and gradient unit               26,000      15,056  ``u_datapath``
step-up converter and output            5,000       3,010   ``u_step_up``
APB, crossings, reset synchronizers     3,000       1,330   ``u_apb`` and top
total                                   50,000      33,659
======================================  ==========  ======  =====================

The gradient unit came out at about half the plan, mostly because the squares and
products are narrower than planned (8 and 10-bit errors) and the reciprocal is a
64-entry table. SLVT was 2.0% of the cells (limit 32%).

The plain timing report had WNS -124 ps (TNS -7,977 ps) on the gradient products and
the step-up products. These are paths that placement repair fixes by sizing, and the
first placement met the clock, so no RTL change followed.
