s/  elsif ring\[0\].named then/  elsif ring[0].marker \& ring[0].named then/
