# deliberate bad input: the bank's own drop on each rail read two points higher
s/"text": "0\.\([0-9]*\) % (at most 1)/"text": "2.\1 % (at most 1)/
