Die outline
===========

Run P3 placed the top with the banks built from memory columns four high (154 x 182 um each). The die came
to 375.6 x 388.8 um, 0.97:1, against the specification's 1.6:1 with the long side east-west. The floorplan
check reports it::

    FAIL  outline  375.6 x 388.8 um, 0.97:1
    FAIL  channels  1 wider than 12.0 um egress:12.04

With the banks two by two, the die width is about twice the bank width plus 75 um of strips and the
dispatch, and the height about twice the bank height plus 32 um. At the bank's area of 29,000 to 32,000
um2 that gives 1.6:1 for a bank of roughly 220 x 142 um. The bank's memory columns are therefore cut to at
most three memories high (126 um), with a logic band along the edge that carries the buses and port
registers, and the dispatch is reshaped to face both bank rows. The egress strip is held to 12.0 um.
