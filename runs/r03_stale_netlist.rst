Equivalence failure from a stale netlist
========================================

The equivalence check of the synthesized and of the placed netlist against the RTL at e2e7e9e failed at the
output w_ready, with the data input of the w_ready register in ingress as the suspect. The checker's lines are
kept with the tool notes (tools/, log excerpts of the equivalence checker).

The netlist was written at 17:02:19, and ingress had been edited at 17:02:01, while synthesis was running. The
synthesis rule compared dates, so it kept a netlist of the older ingress (w_ready without the core reset term).
The layout flow already keyed its stages on content, but synthesis did not.

Fix (10717ed): the synthesis stage takes a key of the script, the RTL, the SDC and LANES before it runs, and
redoes the netlist when the key changes. The netlist was rebuilt, and the check then passed with scan_en held
at 0.

=========================  ==================  ==========
Netlist                    before              after
=========================  ==================  ==========
synthesized netlist        not equivalent      equivalent
=========================  ==================  ==========
