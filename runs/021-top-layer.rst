Run 021: what the routing check counts above Metal5
===================================================

Run 016's sign-off failed the routing check's top_layer item, which holds every signal net to
Metal5 and below::

   top_layer: 56 nets above Metal5: core_clk on TopMetal2 at 969.000 105.000 um, link_clk on
   TopMetal2 at 105.000 1425.000 um, link_data[0] on TopMetal2 at 105.000 705.000 um,
   link_data[10] on TopMetal2 at 105.000 1745.000 um, link_data[11] on TopMetal2 at 105.000
   1825.000 um and 51 more

The chip has 56 signal ports, and each one has its pin on the TopMetal2 opening of its bond pad.
The item takes the wires of every net above Metal5 and adds the shapes of the top-level pins that lie
there, keeping one shape per net with the pin's in place of a wire's. The count of 56 alone would not
show a wire on a port net, so the wires were checked apart from the pins.

The layout that the check traced (run 016's final database, as the routing check writes it out)
was read again for this record:

==============================================================  =======================
what was read                                                   found
==============================================================  =======================
top-level ports                                                 60 (56 signal, 4 supply)
pin shapes of the 56 signal ports                               56, one per port, each
                                                                70 x 70 um on TopMetal2
port pin shapes equal to the pad pin of a bondpad_70x70 on the  76 of 76 (56 signal and
same net                                                        20 supply shapes)
routed segments and vias on TopMetal1, TopMetal2, TopVia1 or    0 of 43,458 nets
TopVia2 in the check's net wiring
special wires on signal nets                                    0
==============================================================  =======================

The five places that the item prints are the centres of those bond pads (core_clk's pad spans 934
to 1004 um by 70 to 140 um). The check's own wire figures agree, since they count signal nets only::

   wire_length_TopMetal1_um = 0.0, wire_length_TopMetal2_um = 0.0, wire_length_Metal5_um = 255991.06
   top_supply_layer: 0 nets above TopMetal2

The project's target check of the routing layers was run on run 016's final database and passes::

   PASS signal wires stay on Metal1 to Metal5
   PASS flow routes signals on Metal2-Metal5 (within Metal1 to Metal5, up to Metal5)

With its layer list cut to Metal4 the same check fails (``FAIL signal wires stay on Metal1 to
Metal5 (not: _00044_)``), so it does see routed wires. The whole target script stops on a routed
database before it reaches this check. Its keep-out check reads each net's wire box, which the
Python binding of OpenDB returns as an unconverted optional on routed nets (``AttributeError:
'SwigPyObject' object has no attribute 'xMax'``). CI runs the script on the placed database,
where no net has wires. The layer check was therefore run on its own from the same script.

The item counts exactly the bond pads of the 56 signal ports and nothing else, so the pending row
stays a fault of the check. Not checked here: the bond pad to I/O cell joint inside the pad ring,
which has no wire in the database and is left to LVS, and any database other than run 016's.
