# deliberate bad input: the bank's own drop on each rail read one point higher
s/"text": "0\.\([0-9]*\) % (at most 1)/"text": "1.\1 % (at most 1)/
