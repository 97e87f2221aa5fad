s/    return lost + ring\[0\].lost > LOST_MAX ? LOST_MAX : lost + ring\[0\].lost;/    return lost;/
