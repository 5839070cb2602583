.. ======================================================================
.. eco2.rst  ECO 2, settings write lock and revision field
.. ======================================================================

==========================================================
Adze-LFVA ECO 2: settings write lock and revision field
==========================================================

Release 2.2 is release 2.1, the 135 MHz grade, with one change made in metal
alone. ECO 2 connects spare cells of release 2.1's released layout to add a
write lock on the staged settings and a revision field in INFO, and the base
layers of release 2.1 stay as they are. The block drives an automotive
display, whose software configures the settings once at start-up. A stray
write after that would change a staged setting, which the next COMMIT then
copies to the panel. The lock lets software refuse every such write once the
block is configured, and the revision field tells software whether the part
it runs on has the lock.

1 Change
========

The change adds the three fields below to the register map.

===========  =====  ======  ======  =======  ================================================
Register     Bits   Field   Access  Reset    Function
===========  =====  ======  ======  =======  ================================================
CTRL 0x00    1      LOCK    W1S     reads 0  a write of 1 locks the staged registers until
                                             s_axi_aresetn
STATUS 0x04  10     LOCKED  R       0        reads LOCK
INFO 0x14    19:16  REV     R       1        revision of the part, 0 on releases 1.2 and 2.1
===========  =====  ======  ======  =======  ================================================

A write to CTRL that returns OKAY, with bit 1 set and byte lane 0 strobed,
sets LOCK. A write to CTRL that returns SLVERR, while PENDING is set or with
COMMIT while STAGED is clear, changes nothing, LOCK included, and CTRL still
reads 0. While LOCK is set, a write to KX, KY, U0, any COEF, FILL or TEST
returns SLVERR, changes nothing and does not count as written for STAGED.
Reads, COMMIT and STATUS clears act as before, so the locked settings can
still be committed. LOCK is cleared by s_axi_aresetn, the reset at power-up
included, and only by it. rst_n alone leaves it set.

REV reads 1 on release 2.2 and 0 on releases 1.2 and 2.1, so INFO reads
0x00010F04 at TAPS = 4. The revision is made in metal, as the rest of the
change is.

The rules are given in full in the specification, "Adze-LFVA light-field
view allocator", sections 5.4 (write lock), 6 (registers and write
responses), 8.3 (resets) and 15 (design status), and in the interface
description, "Adze-LFVA interface", sections 2.2 (resets), 5.2 (registers),
5.3 (responses), 5.6 (write lock) and 6 (requests that meet). The sequence
that software uses is given in "Adze-LFVA integration", section 10.
