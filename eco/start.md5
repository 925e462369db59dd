3b9fddb1fcb301988f17f0a781b070b1 base
bc141ce68f2e18e86a13a91319e8ea72 drop
