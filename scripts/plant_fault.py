#!/usr/bin/env python3
# ============================================================================
# plant_fault.py : Replace one exact text in a copied source file
# ============================================================================

import sys


# \n and \& in a text stand for a newline and an ampersand
def unescape(text):
    return text.replace("\\n", "\n").replace("\\&", "&")


path = sys.argv[1]
original = unescape(sys.argv[2])
replacement = unescape(sys.argv[3])

text = open(path).read()
if text.count(original) != 1:
    sys.exit("planted fault text found %d times in %s" % (text.count(original), path))
open(path, "w").write(text.replace(original, replacement))
