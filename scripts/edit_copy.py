#!/usr/bin/env python3
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="file to copy")
parser.add_argument("output", help="edited copy")
parser.add_argument("--find", required=True, help="text that must occur exactly once")
parser.add_argument("--replace", required=True)
parser.add_argument("--file-list", help="file list in which the source is replaced by the copy")
parser.add_argument("--file-list-out")
arguments = parser.parse_args()

# the shell passes \n literally
find = arguments.find.replace("\\n", "\n")
replace = arguments.replace.replace("\\n", "\n")

source = pathlib.Path(arguments.source)
try:
    text = source.read_text()
except OSError as error:
    sys.exit(f"edit_copy: {error}")
if text.count(find) != 1:
    sys.exit(f"edit_copy: the text to replace occurs {text.count(find)} times in {source}, not once")

output = pathlib.Path(arguments.output)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text.replace(find, replace))

if arguments.file_list:
    lines = pathlib.Path(arguments.file_list).read_text().split("\n")
    if arguments.source not in lines:
        sys.exit(f"edit_copy: {arguments.source} is not in {arguments.file_list}")
    lines = [str(output) if line == arguments.source else line for line in lines]
    pathlib.Path(arguments.file_list_out).write_text("\n".join(lines))
print(f"edit_copy: {output} written")
