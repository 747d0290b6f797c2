Equivalence of the synthesized netlists
=======================================

The equivalence check of the engine's synthesized netlist against its RTL first ended with
no answer (exit 2) after 14 minutes, and the top's after 30. The reference's findings listed
reads past the end of an array, such as the per-column rotation table indexed by a 5-bit
column (24 entries), whose result the reference models as unknown. The check then has to
prove the netlist equal for every value of those unknowns, and did not finish.

The job now treats an unknown of the reference as free to take any value whenever the
findings name one. With that, the engine was proved equal in 27 s and the top, with the
engines as boxes, in 8 s (exit 0). A netlist with one lane gate changed from AND to OR was
reported not equivalent (exit 1). The scan enable is held at 0 and the scan outputs are taken
off both sides, and glitches on clocks and resets are not looked for, since the design has
two clocks. The tool's own settings are in tools/.

Placed netlist
--------------

Continuous integration also proves the engine's netlist after global placement equal to the
RTL (``make equiv-placed``). That netlist carries the 7,130 scan flops, the stitched chains,
the scan-enable tree and the repair buffers, and the proof holds the scan enable at 0. Run
without synthesis's inner stages as guides, the check was still searching after 13 minutes
and was stopped. With them, since the scan swap keeps every register's name, it ended
EQUIVALENT (exit 0) in about 2 minutes on commit 1c2194c. The same job on a copy of the
netlist with one AND2 changed to OR2 ended NOT-EQUIVALENT (exit 1).
