First synthesis and the choice of MACS_PER_LANE
===============================================

The architecture sets ``MACS_PER_LANE`` (M) at the first synthesis so that a
lane comes nearest its estimate of 17,000 logic cells, buffers and ties
aside. We synthesized the lane at M = 4, the planned value, and then at
M = 2 once the serial MAC pair existed. Both runs used the approved cell
list and the slow corner, with registers kept under their RTL names.

======  ===========  =========  ==========  ===================  ====================
M       Logic cells  Registers  Pass        Iterations per gate  Cycles per gate (sim)
======  ===========  =========  ==========  ===================  ====================
4       33,236       4,527      64 cycles   3                    479.4
2       27,172       4,172      112 cycles  2                    479.5
======  ===========  =========  ==========  ===================  ====================

Both counts come from clean builds of commit cc787d1, the M = 4 one with
``make synth-lane census-lane-synth LANE_PARAMETERS=MACS_PER_LANE=4``. The cycles per
gate are sample spacings on one lane at one snapshot every 120 cycles, from
the lane's development bench; the top's workload run prints 120 at both M.

M = 2 comes nearest, so the lane is built at M = 2. M = 3 is not built, but
it would lie between the two, so it cannot come nearer. M = 5 is excluded by
the architecture's rule (no fourth iteration without a fifth MAC for the
updates).

Even at M = 2 a lane is 60% over its estimate. The MAC pair, the vector
unit with its update multipliers and the output unit's 16 x 16 multiplier
make up most of it, at about 550 cells for a 12 x 12 multiply in this
library. The top is 18,211 logic cells against 13,000, mostly the shared
steering multiplier (about 6,000) and the egress result buffers (about
4,600). Following the architecture, the planned size is corrected to about
27,000 cells a lane and 18,000 at the top, about 128,000 logic cells in all
against the plan's 81,000, and nothing is cut or added to meet the old
figure. Both levels stay inside the limits' ceilings (34,000 and 26,000),
and sign-off's size check allows 1.5 times those.

What was not done: M = 3 was not synthesized, and the register and area
savings that the top's RTL author listed (clock gates on the egress
entries, a three-multiplier complex product in steering) were not tried.
