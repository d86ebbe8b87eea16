# Scan chains in leaf order
