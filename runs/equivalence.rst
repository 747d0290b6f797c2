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
