pme_mesh-synth-1: first synthesis of the top
============================================

``make synth LEVEL=pme_mesh`` on the RTL of this landing, with the four
engines as black boxes, mapped with the flow's ABC script on the approved
list:

.. code-block:: none

   Chip area for module '\pme_mesh': 17629.514600
   build/pme_mesh/synth.v: 92925 instances, 0 off the list

That is 5.5 times the plan's 17,000 cells for the top's own logic, and over
the sign-off size bar of 51,000 (1.5 times the 34,000 of the limits). To see
where the cells are, we also ran a generic synthesis with the hierarchy kept
(``read_slang --keep-hierarchy``, ``synth -booth``, no cell mapping), which
counts gates of Yosys's own library:

================================================  ============  =====
unit                                              generic gates share
================================================  ============  =====
frame transform (three 32 x 32 lanes, tables)     40,400        58%
spline unit (with its shared multiplier)          9,100         13%
result stream (four-result buffer)                5,900         8%
packet issue                                      3,200         5%
grid unload                                       3,000         4%
everything else                                   7,900         11%
total                                             69,500
================================================  ============  =====

Gather needs 76 products an atom in 36 cycles, so three lanes are the least
that keeps the rate, and a 32 x 32 two-stage multiplier without full adders
is about 6,800 gates. The plan's 17,000 had no room for them. The size bar is
listed as open, and a smaller transform (narrower coefficients, or a lane
shared with the spline unit) is the next step to try.
