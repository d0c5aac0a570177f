NUM_MOD trial synthesis
=======================

Written by scripts/trial_table.py from the trial syntheses (make trial), at the slow corner.
Instances leave out taps and fill. After scan and repair scales each count by the growth
that placement gave the default build (1.075).

=======  =========  ===========  =====  ===========  =====  ===============  =====================
NUM_MOD  Instances  Logic cells  Flops  Clock gates  SRAMs  Cell area (um2)  After scan and repair
=======  =========  ===========  =====  ===========  =====  ===============  =====================
3        80153      58532        20780  818          23     30645            86194
4        81174      59267        21051  833          23     30913            87292
5        82051      59858        21322  848          23     31076            88235
6        85793      63314        21593  863          23     31422            92259
=======  =========  ===========  =====  ===========  =====  ===============  =====================

The count nearest the planned 50,000 is 86,194, at NUM_MOD = 3.
