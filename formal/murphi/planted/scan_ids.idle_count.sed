s/    own := ring\[0\].lost;/    own := ring[0].named ? 0 : ring[0].lost;/
