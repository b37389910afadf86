#!/usr/bin/env python3
# Print the sections of a unified diff whose files lie under one folder

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("patch", help="unified diff with a/ and b/ prefixes")
parser.add_argument("folder", help="folder whose files are kept, such as tb")
args = parser.parse_args()

text = open(args.patch).read()
sections = [part for part in re.split(r"(?m)^(?=--- a/)", text) if part]
if not sections[0].startswith("--- a/"):
    print(f"patch_files: {args.patch} does not start with a file header", file=sys.stderr)
    sys.exit(1)
kept = [part for part in sections if part.startswith(f"--- a/{args.folder}/")]
if not kept:
    print(f"patch_files: {args.patch} changes no file under {args.folder}/", file=sys.stderr)
    sys.exit(1)
sys.stdout.write("".join(kept))
print(f"patch_files: {len(kept)} of {len(sections)} files of {args.patch} lie under {args.folder}/", file=sys.stderr)
