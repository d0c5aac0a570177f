NUM_MOD trial synthesis
=======================

Written by scripts/trial_table.py from the trial syntheses (make trial), at the slow corner.
Instances leave out taps and fill. After scan and repair scales each count by the growth
that placement gave the default build (1.069).

=======  =========  ===========  =====  ===========  =====  ===============  =====================
NUM_MOD  Instances  Logic cells  Flops  Clock gates  SRAMs  Cell area (um2)  After scan and repair
=======  =========  ===========  =====  ===========  =====  ===============  =====================
3        77271      55650        20780  818          23     30384            82578
4        78499      56592        21051  833          23     30607            83890
5        80185      57992        21322  848          23     30830            85692
6        82363      59884        21593  863          23     31048            88020
=======  =========  ===========  =====  ===========  =====  ===============  =====================

The count nearest the planned 50,000 is 82,578, at NUM_MOD = 3.
