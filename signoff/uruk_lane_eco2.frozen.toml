# Written by hand until the ECO's patch exists; flow/eco2 then generates it

[frozen]
start = "build/lane/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the range flag flop as a new clock sink and the output port p_large, and removes the start cells that drive nothing once the changed endpoints take their new logic"
except = ["p_large"]
