s/  if k >= 1 & k <= lost then/  if k >= 1 \& k < lost then/
