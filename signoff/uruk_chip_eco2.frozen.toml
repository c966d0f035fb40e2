# Written by hand until the ECO's patch exists; flow/eco2 then generates it

[frozen]
start = "build/eco1/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the range hold flop as a new clock sink, routes the lanes' new range flag pins and removes the start cells that drive nothing once the changed endpoints take their new logic"
except = []
