# The ECO starts from release 1.1's final layout, whose cells stay where they were.
[frozen]
start = "build/signoff-db/eco1.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
