"""Reading the kit's layer map: the GDS layer of each LEF layer name."""

import re


class KitError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise KitError(f"cannot read {path}: {error.strerror}")


def layer_numbers(tech_file):
    """GDS layer and datatype of each drawn layer that the KLayout technology file's LEF/DEF map names."""
    text = read_text(tech_file)
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        raise KitError(f"{tech_file} has no LEF/DEF layer map")
    numbers = {}
    for entry in re.findall(r"'([^']*)'", found[1]):
        term = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not term:
            raise KitError(f"{tech_file}: layer map entry {entry} not read")
        if "." not in term[1]:
            numbers[term[1]] = (int(term[2]), int(term[3]))
    return numbers
