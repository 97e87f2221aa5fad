s/  elsif ring\[0\].named then/  elsif ring[0].kind = GAP \& ring[0].named then/
