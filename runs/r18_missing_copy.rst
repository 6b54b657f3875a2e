==============================================
Run 18: release sign-off without the ECO copy
==============================================

``make signoff`` was started at commit 00868b4 in a fresh clone with an empty
build folder. It rebuilt release 1.0 and its views, then ECO 1's layout and
views, and started both sign-off runs.

.. code-block:: text

   ERROR design       0 of 1 items passed, 0 s
           error run: design: there is no file build/eco1/src/design.json
   SIGNOFF FAIL vsq_eco1 (not signed off): 2 passed; failed: design, bench, ...

The ECO's layout target built the ECO stage, the GDS and the views, none of
which reads the patched copy, so a clean build never made the copy or
synthesized it. In the working folder both had been made by hand before run
17, which is why runs 16 and 17 did not show it. The ECO's layout target now
also builds the synthesized copy (commit 027c58c). A clean ECO build was
then repeated in the working folder: it made the copy and its netlist, and
the ECO's DEF and views came out equal, byte for byte, to those of run 17.

The release configuration's run was stopped once the ECO run had failed.
Until then it had passed 22 checks, among them bench, equiv, slack and drc.
