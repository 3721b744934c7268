R6: slice abstract corrected after the freeze
=============================================

The top's whole sign-off (R5, S2) failed its routing check at one place in
each slice::

    FAIL routing: rules/Lef58EolKeepOut/M5, 8 (one per slice, ingress_data[153])

The slice's abstract kept a 39 nm M5 stub of the slice's own wire below the pin
``ingress_data[153]`` as an obstruction (x 70.176 to 70.200, y 129.061 to
129.100 um in the slice). Once the top's net reached the pin, the checker
read the pin's end as a line end against that obstruction. In the GDS the stub
and the pin are one piece of metal, and DRC passed.

The abstract now draws a pin over any stub of its own wire that lies within
the pin's width and touches its end, which changed that one pin and nothing
else. The slice's layout, GDS, netlist and timing views are unchanged (the
same SHA-256 sums as at the freeze), so the budgets and the slice's sign-off
stand. The abstract was frozen again at commit 79867d5, and the top was
built again from its floorplan on it. Its routing came out identical (the
same SHA-256 sum of the routed DEF), and the top's routing check then passed
(R7).
