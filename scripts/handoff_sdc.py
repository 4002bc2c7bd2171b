#!/usr/bin/env python3
import argparse
import os
import re
import sys

CLOCK_COMMANDS = ("create_clock", "create_generated_clock")
OPTIONS_WITH_VALUE = {
    "create_clock": {"-name", "-period", "-waveform", "-comment"},
    "create_generated_clock": {
        "-name", "-source", "-master_clock", "-divide_by", "-multiply_by",
        "-duty_cycle", "-edges", "-edge_shift", "-comment",
    },
}
FLAGS = {
    "create_clock": {"-add"},
    "create_generated_clock": {"-add", "-invert", "-combinational"},
}
OBJECT_COMMANDS = {"get_ports", "get_pins"}
INCLUDE_COMMANDS = {"source", "read_sdc", "include"}
CLOCK_MENTION = re.compile(r"\bcreate_(generated_)?clock\b")
INCLUDE_MENTION = re.compile(r"(^|[\[{;\s])(source|read_sdc|include)\s")


class ParseError(Exception):
    pass


class Word:
    def __init__(self, raw, value):
        self.raw = raw
        self.value = value


class Command:
    def __init__(self, words, first_line, last_line, comment=False):
        self.words = words
        self.first_line = first_line
        self.last_line = last_line
        self.comment = comment

    def name(self):
        return self.words[0].value if self.words else None


class Chunk:
    """Whole physical lines of one file, holding one or more commands."""

    def __init__(self, path, first_line, lines, commands):
        self.path = path
        self.first_line = first_line
        self.lines = lines
        self.commands = commands

    def where(self):
        return f"{self.path}:{self.first_line}"


# tcl words

def skip_braces(text, at):
    depth = 0
    while at < len(text):
        char = text[at]
        if char == "\\":
            at += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1
    raise ParseError("unbalanced braces")


def skip_brackets(text, at):
    depth = 0
    while at < len(text):
        char = text[at]
        if char == "\\":
            at += 2
            continue
        if char == "{":
            at = skip_braces(text, at)
            continue
        if char == '"':
            at = skip_quotes(text, at)
            continue
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1
    raise ParseError("unbalanced brackets")


def skip_quotes(text, at):
    at += 1
    while at < len(text):
        char = text[at]
        if char == "\\":
            at += 2
            continue
        if char == "[":
            at = skip_brackets(text, at)
            continue
        if char == '"':
            return at + 1
        at += 1
    raise ParseError("unbalanced quotes")


def is_separator(text, at):
    return at >= len(text) or text[at] in " \t\n;" or text.startswith("\\\n", at)


def read_word(text, at):
    start = at
    if text.startswith("{*}", at) and not is_separator(text, at + 3):
        word, end = read_word(text, at + 3)
        return Word(text[start:end], None), end
    if text[at] == "{":
        end = skip_braces(text, at)
        if not is_separator(text, end):
            raise ParseError("extra characters after close-brace")
        return Word(text[start:end], text[start + 1:end - 1]), end
    if text[at] == '"':
        end = skip_quotes(text, at)
        if not is_separator(text, end):
            raise ParseError("extra characters after close-quote")
        inner = text[start + 1:end - 1]
        return Word(text[start:end], None if re.search(r"[$\[\\]", inner) else inner), end
    while not is_separator(text, at):
        if text[at] == "\\":
            at += 2
        elif text[at] == "[":
            at = skip_brackets(text, at)
        else:
            at += 1
    raw = text[start:at]
    return Word(raw, None if re.search(r"[$\[\\]", raw) else raw), at


def parse_script(text, first_line=1):
    """Commands of a Tcl script, each with the lines it starts and ends on."""
    commands = []
    at = 0
    line = first_line
    while at < len(text):
        char = text[at]
        if char in " \t;":
            at += 1
            continue
        if char == "\n":
            line += 1
            at += 1
            continue
        if text.startswith("\\\n", at):
            line += 1
            at += 2
            continue
        start_line = line
        if char == "#":
            while at < len(text) and text[at] != "\n":
                if text.startswith("\\\n", at):
                    line += 1
                    at += 1
                at += 1
            commands.append(Command([], start_line, line, comment=True))
            continue
        words = []
        while at < len(text) and text[at] not in "\n;":
            if text[at] in " \t":
                at += 1
                continue
            if text.startswith("\\\n", at):
                line += 1
                at += 2
                continue
            word, end = read_word(text, at)
            line += text.count("\n", at, end)
            words.append(word)
            at = end
        commands.append(Command(words, start_line, line))
    return commands


def list_elements(value):
    return [element.strip("{}") for element in value.split()]


# clocks

def object_name(word):
    """Name of the single object in [get_ports X], [get_pins X] or X, else None."""
    if word.value is not None:
        names = list_elements(word.value)
    elif word.raw.startswith("[") and skip_brackets(word.raw, 0) == len(word.raw):
        inner = parse_script(word.raw[1:-1])
        if len(inner) != 1 or inner[0].name() not in OBJECT_COMMANDS:
            return None
        names = []
        for argument in inner[0].words[1:]:
            if argument.value is None:
                return None
            if argument.value == "-quiet":
                continue
            if argument.value.startswith("-"):
                return None
            names.extend(list_elements(argument.value))
    else:
        return None
    if len(names) != 1 or re.search(r"[*?]", names[0]):
        return None
    return names[0]


def clock_of(command):
    """(name, added) of a create_clock or create_generated_clock command."""
    kind = command.name()
    name = None
    added = False
    sources = []
    words = command.words[1:]
    index = 0
    while index < len(words):
        word = words[index]
        if word.value in OPTIONS_WITH_VALUE[kind]:
            if index + 1 == len(words):
                raise ParseError(f"{word.value} has no value")
            if word.value == "-name":
                name = words[index + 1].value
                if name is None or len(list_elements(name)) != 1:
                    raise ParseError(f"clock name {words[index + 1].raw} cannot be resolved")
                name = list_elements(name)[0]
            index += 2
            continue
        if word.value in FLAGS[kind]:
            added = added or word.value == "-add"
            index += 1
            continue
        if word.value is not None and word.value.startswith("-"):
            raise ParseError(f"unknown option {word.value}")
        sources.append(word)
        index += 1
    if name is None:
        if len(sources) != 1:
            raise ParseError("a clock without -name needs exactly one source object")
        name = object_name(sources[0])
        if name is None:
            raise ParseError(f"clock source {sources[0].raw} cannot be resolved to one name")
    return name, added


def raw_words(command):
    return " ".join(word.raw for word in command.words)


def read_chunks(path):
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    if text and not text.endswith("\n"):
        text += "\n"
    lines = text.splitlines(keepends=True)
    commands = parse_script(text)
    chunks = []
    line = 1
    position = 0
    while line <= len(lines):
        members = []
        last = line
        while position < len(commands) and commands[position].first_line <= last:
            members.append(commands[position])
            last = max(last, commands[position].last_line)
            position += 1
        chunks.append(Chunk(path, line, lines[line - 1:last], members))
        line = last + 1
    return chunks


def clock_definitions(chunks):
    """Definitions as (name, added, chunk, command), and the commands that cannot be parsed."""
    definitions = []
    problems = []
    for chunk in chunks:
        for command in chunk.commands:
            if command.comment:
                continue
            where = f"{chunk.path}:{command.first_line}"
            if command.name() in CLOCK_COMMANDS:
                try:
                    name, added = clock_of(command)
                except ParseError as error:
                    problems.append(f"{where}: cannot parse {command.name()} ({error})")
                    continue
                definitions.append((name, added, chunk, command))
            elif command.name() in INCLUDE_COMMANDS:
                target = command.words[-1].value if len(command.words) == 2 else None
                if target is None or not os.path.isabs(target):
                    problems.append(f"{where}: {raw_words(command)} reads a project file, whose clocks are not seen")
            elif any(CLOCK_MENTION.search(word.raw) or INCLUDE_MENTION.search(word.raw) for word in command.words):
                excerpt = " ".join(raw_words(command).split())[:60]
                problems.append(f"{where}: cannot parse a clock command inside '{excerpt}'")
    return definitions, problems


# write

def inline(path, seen=()):
    if path in seen:
        raise ParseError(f"{path} sources itself")
    chunks = []
    for chunk in read_chunks(path):
        active = [command for command in chunk.commands if not command.comment]
        sourced = [command for command in active
                   if command.name() == "source" and len(command.words) == 2
                   and (command.words[1].value or "").startswith("constraints/")]
        if sourced:
            if len(active) != 1:
                raise ParseError(f"{chunk.where()}: a source shares its line with another command")
            chunks.extend(inline(sourced[0].words[1].value, seen + (path,)))
        else:
            chunks.append(chunk)
    return chunks


def write(grade, output):
    chunks = inline(grade)
    definitions, problems = clock_definitions(chunks)
    if problems:
        raise ParseError("; ".join(problems))
    by_name = {}
    for name, added, chunk, command in definitions:
        by_name.setdefault(name, []).append((added, chunk, command))
    replaced = {}
    dropped = set()
    for name, found in by_name.items():
        if len(found) == 1:
            continue
        for added, chunk, command in found:
            if added:
                raise ParseError(f"{chunk.where()}: clock {name} is added to, not redefined")
            if len([other for other in chunk.commands if not other.comment]) != 1:
                raise ParseError(f"{chunk.where()}: clock {name} shares its line with another command")
        replaced[id(found[0][1])] = found[-1][1]
        dropped.update(id(chunk) for _, chunk, _ in found[1:])
    text = []
    for chunk in chunks:
        if id(chunk) in replaced:
            text.extend(replaced[id(chunk)].lines)
        elif id(chunk) not in dropped:
            text.extend(chunk.lines)
    partial = output + ".partial"
    with open(partial, "w", encoding="utf-8") as stream:
        stream.write("".join(text))
    failures = check(partial, quiet=True)
    if failures:
        os.remove(partial)
        raise ParseError("; ".join(failures))
    os.replace(partial, output)
    moved = [f"clock {name} from {found[-1][1].where()} in place of {found[0][1].where()}"
             for name, found in sorted(by_name.items()) if len(found) > 1]
    print(f"wrote {output}: {', '.join(moved) if moved else 'no clock defined twice'}")


# check

def check(path, quiet=False):
    try:
        chunks = read_chunks(path)
    except (OSError, UnicodeDecodeError) as error:
        return [f"FAIL {path}: cannot be read ({error})"]
    except ParseError as error:
        return [f"FAIL {path}: cannot be parsed ({error})"]
    definitions, problems = clock_definitions(chunks)
    failures = [f"FAIL {problem}" for problem in problems]
    lines = {}
    for name, _, chunk, command in definitions:
        lines.setdefault(name, []).append(str(command.first_line))
    for name, found in sorted(lines.items()):
        if len(found) > 1:
            failures.append(f"FAIL {path}: clock {name} is created {len(found)} times (lines {', '.join(found)})")
    if not any(command.name() == "create_clock" for chunk in chunks for command in chunk.commands):
        failures.append(f"FAIL {path}: no create_clock")
    if not failures and not quiet:
        summary = ", ".join(f"{name} at line {found[0]}" for name, found in sorted(lines.items()))
        print(f"PASS {path}: one definition of each clock ({summary})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hand-off constraints with one definition of each clock.")
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write")
    writer.add_argument("grade")
    writer.add_argument("output")
    checker = modes.add_parser("check")
    checker.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    if arguments.mode == "write":
        try:
            write(arguments.grade, arguments.output)
        except (OSError, UnicodeDecodeError, ParseError) as error:
            print(f"FAIL {arguments.grade}: {error}")
            return 1
        return 0

    failed = False
    for path in arguments.files:
        failures = check(path)
        for failure in failures:
            print(failure)
        failed = failed or bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
