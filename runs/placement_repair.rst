==================================================
Run record: setup repair at placement
==================================================

1. Run
======

``flow/place_repair.tcl`` runs setup repair on the detailed placement, with
ideal clocks and placement parasitics at SS, on RVT and LVT cells, and
legalizes the result. It was run on the placement of the synthesis record
(98,244 cells) and again on the netlist of the later RTL (97,181 cells),
whose global placement keeps the macro channels free (see the record of the
first global routing). The later runs keep the scan input buffers from
repair, which moves the result a few ps (36.5 ps after repair in the second
routed layout).

The figures before and after repair are given below.

==========================  ==============  ==============  ==============  ==============
Figure                      98,244 cells,   98,244 cells,   97,181 cells,   97,181 cells,
                            before          after           before          after
==========================  ==============  ==============  ==============  ==============
Setup WNS (ps)              -39.8           33.3            -98.5           32.7
Setup TNS (ps)              -568            0               -2,613          0
Hold WNS (ps)               34.7            35.3            35.8            35.8
Cells resized               --              27,772          --              26,812
Of these, RVT to LVT        --              20,205          --              20,231
Cones of logic rebuilt      --              718             --              255
Design area (um2)           32,144          32,309          --              --
Run time                    --              13 s            --              9 s
==========================  ==============  ==============  ==============  ==============

2. Findings
===========

The failing paths were datapath logic (the run former's plane products, the
lane products, the ingest rotation). Sizing and the swap to LVT closed them
in the first passes, from -39.8 ps to -11.8 ps in the first and to +19.7 ps
in the last but one, as Tool log excerpts, section 5, shows.

The repair aims 10 ps past zero (``place_setup_margin``), for the wires
that routing adds. SLVT cells were not needed, so the share of SLVT cells
stays 0 against the specification's 25 %. The synthesis with SLVT had given
-96.5 ps, and no repair stage reads the SLVT libraries.

The rebuilt cones change the netlist's logic, so equivalence must be run on
the repaired netlist, not only on the placed one.

3. Not checked
==============

The slack is at SS with ideal clocks and estimated wires. Equivalence of the
repaired netlist was not run in this record.
