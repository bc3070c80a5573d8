Credit loop placement
=====================

The plan places the connection unit, the packer's control and the transmit queue head together
beside the phy ports. Placement does not do this by itself. On the placed tile the centres of the
units lay at these heights (the tile is 180 um tall, phy ports at 0):

===================  =====  ===========  ===============
Unit                 Cells  Centre (um)  Middle 80% (um)
===================  =====  ===========  ===============
``u_conn``           674    144.0        88 to 173
``u_pack``           200    58.6         38 to 84
``u_credit_check``   60     82.9         80 to 85
``u_rm_tx``          1137   58.1         39 to 77
===================  =====  ===========  ===============

The connection unit follows its crossbar request and response ports to the north edge. We tried
an exclusive region for ``u_conn``, ``u_pack`` and ``u_credit_check`` (304 um2 at 60% density,
the width of the logic band, from 40 um up) on the same netlist and settings, with the RTL at
4d186a4 and the common setup repair.

===================================  ==========  ===========
Slow corner, placed tile             No region   With region
===================================  ==========  ===========
Setup WNS before repair (ps)         -150.7      -143.6
Setup TNS before repair (ps)         -20,388     -8,431
Setup WNS after repair (ps)          0           -7.9
Credit loop setup slack (ps)         165         62
===================================  ==========  ===========

The region pulled the connection unit's crossbar port registers 100 um away from their pins and
cost the loop 100 ps of its slack, so the flow places the loop without a region. The loop keeps
more than the 100 ps that revision B needs. Whether it still does after the clock tree and
routing is not judged here.
