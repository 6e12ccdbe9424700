Net finder: release 1.5 and the placed revision C
==================================================

The net finder was run on the revision B final netlist of release 1.5 (58,004 instances) and on the current placed netlist (56,105 instances), with 8,192 random vectors and an exhaustive proof of every match. Because head_header is decoded from the head word and is not a register, header_waiting was given as ``u_intake.head_valid & ~u_intake.head[41] & u_intake.head[40] & ~u_intake.in_tile & ~(~u_sequencer.in_flight[1] & ~u_reg_file.hold)``.

==================  ===============================  =====================  ===================  ===========  ======
Netlist             Target                           Net                    Polarity             Result       Time
==================  ===============================  =====================  ===================  ===========  ======
Release 1.5 final   header_waiting                   _014746_, _014747_     equal, complement    PROVED       20 s
Release 1.5 final   STATUS (xfer_addr is 0x01)       _014210_ & ~_014214_   equal                PROVED       18 s
Release 1.5 final   head_valid, header and in_tile   _014747_               different            exit 1       16 s
Current placed      header_waiting                   4 nets (_026507_)      3 complement, 1 eq.  PROVED       20 s
==================  ===============================  =====================  ===================  ===========  ======

Each of _014210_ and _014214_ alone differs from the STATUS decode (exit status 1 with a counterexample). The check script passed on the release 1.5 final, the current placed and the CI placed netlists (33 s to 37 s each, 1.0 GB peak), and it failed as it must on a copy of the placed netlist in which the AO21 driving _026507_ was changed to an OA21. The Liberty functions were not compared against a simulator, and cells that these netlists do not use were not parsed.
