pme_mesh-floorplan-1: first floorplan of the top
================================================

The first top floorplan stopped three times before its power grid was built.

The netlist could not be read:

.. code-block:: none

   [ERROR STA-0171] build/pme_mesh/synth.v line 554744, syntax error
     grid_engine #(
       .POINTS_PER_CYCLE(32'b00000000000000000000000000000001)
     ) u_engine0 (

read_slang writes the default value of every parameter on a black-box
instance, and OpenROAD's Verilog reader takes no parameters on a cell. The
block's views have none, so synthesis now unsets the listed parameters on each
hardened block (``BLACKBOX_PARAMETERS`` in ``flow/pme_mesh.mk``).

The power grid check found no supply terminal:

.. code-block:: none

   [ERROR PSM-0025] VDD does not contain any terminals

The top's grid had no pins. The supply pins are now the M9 straps
(``define_pdn_grid -pins M9``), the layer where the chip feeds the block.

The channel between the west and east engines came out at 12.024 um, because
the east engines' x was rounded up to the 48 nm grid. It is now rounded down,
which gives 11.976 um against the 12 um limit.

=================================  ===========  ===========
figure                             before       after
=================================  ===========  ===========
netlist read                       STA-0171     read
supply terminals                   none         M9 straps
engine channel                     12.024 um    11.976 um
check_power_grid VDD and VSS       not run      connected
=================================  ===========  ===========

Unchecked: the grid's IR drop (the M8 and M9 straps still need a
``set_layer_rc`` before the drop analysis can run) and its via spacing above
M6, which only the sign-off deck judges.
