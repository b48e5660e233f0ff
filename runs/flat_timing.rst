Flat timing across the hierarchy
================================

First run
---------

``make flat-timing`` (``scripts/flat_timing``) times the top's routed netlist
with the four slices' routed netlists, each slice under its own instance with
the slice's extracted parasitics, and the top's own parasitics, one session
for each mode and corner. The netlists and parasitics are those that the
whole sign-off runs wrote: the slice's run of 15:03 on the slice layout of
08:26, and the top's run of 15:34 on the top layout of 15:14 (commit ee3a305's
RTL). Setup is judged at the slow corner, hold at both.

::

    flat_timing: uvira_cse with cse_slice at u_slice0, u_slice1, u_slice2, u_slice3 (routed)
    flat_timing: func slow setup WNS 0.157 TNS 0.000 hold WNS 0.280 PASS
    flat_timing: func fast hold WNS 0.048 PASS
    flat_timing: shift slow setup WNS 5.913 TNS 0.000 hold WNS 0.280 PASS
    flat_timing: shift fast hold WNS 0.048 PASS
    flat_timing: PASS (routed)

The worst setup path is the slice's own (the slice alone gives +0.157 ns).
Hold at the fast corner is 11 ps worse flat than in the slice alone (+0.059
ns), which is the margin the hierarchy takes.

Twenty-one drivers have no parasitics: the unread input ``ahb_htrans[0]``, and
four one-input buffers at the top and in each slice whose outputs drive
nothing. They are the buffers that tied the RTL's scan outputs low; the chains
now drive those ports and the stitching leaves the buffers in place. They
time nothing, but they are dead cells, and the scan stitching should remove
them.

Run on the layouts of commit 90ba97d
------------------------------------

Again from the netlists and parasitics of the whole sign-off runs on the
layouts built at commit 90ba97d: the slice's run of 17:58 (its layout is the
same as at commit 11bfafb) and the top's SIGNOFF PASS run of 17:04.

::

    flat_timing: uvira_cse with cse_slice at u_slice0, u_slice1, u_slice2, u_slice3 (routed)
    flat_timing: func slow setup WNS 0.137 TNS 0.000 hold WNS 0.212 PASS
    flat_timing: func fast hold WNS 0.051 PASS
    flat_timing: shift slow setup WNS 5.908 TNS 0.000 hold WNS 0.212 PASS
    flat_timing: shift fast hold WNS 0.051 PASS
    flat_timing: PASS (routed)

Setup is the slice's own worst path again (+0.138 ns in the slice alone).
Hold at the fast corner is +0.051 ns flat against +0.048 ns in the slice
alone. The two differ in how the slice's clock pin is driven: in the slice
alone by the constraints' sg13g2_buf_2, flat by the top's tree. The same 21
drivers have no parasitics.
